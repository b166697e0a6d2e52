Run r07: SRAM lead 0.4 ns (failed in the repair after routing)
==============================================================

r07 started from r06's placement (commit 8b509d8) with ``CLOCK_SRAM_LEAD=0.4`` on the make command line, to bring
the skew between the SRAM clock pins and the latest register under 0.6 ns. After the tree, on the placement
estimate::

    PASS clk flops and srams skew     0.536 ns, limit 0.6
    PASS clk sram lead                0.417 ns ahead of the flops' mean, range 0.20 to 0.50
    INFO hold buffers                 329

Global routing and detailed routing passed, but the repair after routing crashed while it repaired setup::

    [INFO RSZ-0094] Found 22 endpoints with setup violations.
    13# grt::GlobalRouter::updateDirtyRoutes(bool)
    14# est::EstimateParasitics::updateParasitics()
    15# rsz::RepairSetup::repairSetup_Legacy(...)
    Command terminated by signal 11

The crash is in the router's pin access for the cells that the resizer had touched, under the incremental global
route that ``flow/route_repair.tcl`` opens. r06 ran the same script on the same placement without it. Nothing from
r07 was taken further. The next attempt keeps the setup repair out of the incremental session (setup is met
before routing) or repeats the stage with a different seed, and then repeats the sign-off.
