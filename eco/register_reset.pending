model_driven.reg_wdata[2]   with a BUFx2 at the port, model and flat timing differ by up to 2.14 ps at TT and 2.10 ps at FF (hold, in both modes) on release 1.2's layout, against a bar of 2 ps; the port's first cell stands 55 um from its pin, and a buffer at the pin made the router reroute a core path and lose 35 ps of setup at SS
