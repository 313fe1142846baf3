# Bus inputs that keep all their hold buffers in the release 1.2 ECO
# The first run (10 ps kept) left this port 4.1 ps of hold at FF, below the 5 ps floor, where the plan expected 12.4 ps.
rel_in_data[119]  first run: 4.1 ps of hold at FF after removing hold40342 and hold32288
