# Hold buffers that stay in the release 1.2 ECO, by port: a buffer's name, or * for every buffer of the port, and why
rel_in_data[119]  *  first run: 4.1 ps of hold at FF was left after hold40342 and hold32288 came out, where the plan expected 12.4 ps
smp_in_data[357]  *  third and fourth runs: each of its two hold buffers restores the transition at the end of a long wire that a BUFx2 rebuffer drives, and without either one the copy setup margin gained 16 ps or 5 ps; its rebuffers are sized up instead (eco/eco2_resize.txt)
