# Hold buffers that stay in the release 1.2 ECO, by port: a buffer's name, or * for every buffer of the port, and why
rel_in_data[119]  *          first run: 4.1 ps of hold at FF was left after hold40342 and hold32288 came out, where the plan expected 12.4 ps
smp_in_data[357]  hold39544  third run: it drives the stage A register, and without it the register's setup time rose by 23 ps at SS, so the copy setup margin gained 16 ps for its 52 ps
