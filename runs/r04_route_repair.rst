Run r04: register read path, clock-tree names and the first repair after routing
================================================================================

r04 took the new register read path and the renamed clock-tree nets through the whole flow, with a repair stage
after detailed routing (``flow/route_repair.tcl``, the route step's post hook) that first worked on parasitics
extracted from the routed wires. Scan chains now end on the eight southmost registers with a reset, because the
east slice holds none (SRAM read registers and FIFO words have no reset).

What the extraction showed
--------------------------

Before the repair, with OpenRCX's extraction of the routed database::

    worst slack max 1.29
    worst slack min -0.53
    u_membrane_bank2.u_macro/A_DIN[15]   required 2.61   actual 2.07   -0.53 (VIOLATED)

At the slow corner, in this hold path, the launching register's clock arrived at 1.53 ns and the SRAM's at
1.58 ns, against 2.09 ns and 2.00 ns in the placement estimate on which the tree had been balanced, so the SRAM
lead of 0.33 ns in the estimate was gone in this path, while the SRAM's hold time at the slow corner is 1.02 ns.
The project's clock report on the final extraction of r05 and r06 later put the registers' mean arrival at 2.2 to
2.4 ns, close to the estimate, so the difference lies in some branches' early arrivals rather than in the whole
tree. Its cause was not found, and the lead was set by the runs that followed.

What the repair did
-------------------

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0046] Found 896 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 573 hold buffers.
    route repair: 1139 nets routed again
    finish report_wns   wns max -2.23
    finish report_tns   tns max -432.94

With extracted parasitics loaded, the resizer judged its new nets by wire-load models, and its hold buffers landed
on setup-critical paths (a delay cell driving five loads at 0.96 ns of slew). The routes themselves were clean.

Fixes for r05
-------------

* The tree is balanced for an SRAM lead of 0.68 ns in the estimate, to see whether a larger lead clears hold at
  the SRAM inputs after routing.
* The repair after routing works on the global-route estimate, as the flow's own repairs do, and routes again only
  when it changed a net.
