r18: closing the grade's setup and clock arrival
================================================

r18 is a series of the grade's flow runs in scratch folders, from commit 5e46fff to commit 7f2d246, each started from
the last stage that its change left unchanged, with 6 threads as in ``make signoff``. Each was judged by ``signoff
run --only`` on its database (parasitics, slack, clocks, electrical, and for the last also routing and antenna) and,
for the views, by ``make views`` on run r17's database. Together they set the flow that run r19 builds from a clean
checkout.

Setup
-----

With the flow's estimates scaling the wire capacitance per corner as the sign-off extracts it (slow 1.12, fast 0.88),
the repair after the tree and after global routing works on the corner that the sign-off judges. The neuron's
``pair_3[0]`` select tree, which missed by 0.086 ns in run r17, now meets with the rest:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Global route overflow
   * - r17, nominal capacitance
     - -0.086 (7 endpoints)
     - +0.028
     - 0
   * - r18 at 5e46fff, scaled capacitance
     - +0.480
     - +0.062
     - 0
   * - r18 at 7f2d246
     - +0.483
     - +0.051
     - 0

The placed setup with scaled capacitance was +0.39 ns and the global route's +0.29 ns on its estimate, so the
placement still needs no timing patch.

Clock arrival
-------------

At 5e46fff the tree stage's estimate put both clocks within 11 ps of release 1.1's means, but the sign-off read
``clk`` 48 ps early and ``cfg_clk`` 80 ps late at the slow corner (2.178 and 1.271 ns against 2.226 and 1.191 ns). The
``cfg_clk`` root cell then stood at the pin, so an sg13g2_buf_2 drove the wire up the pin channel, and on the routed
wire with the kit's cut resistance of 20 ohm that was 0.09 ns slower than on the estimate. Resizing that cell could
not close both corners, because the error was mostly wire delay at the slow corner: the best sizes of the root and
the two buffers below it left +0.050 and -0.002 ns.

Two changes followed. The root cell now stands among its loads, so that the port drives the channel wire as in
release 1.1, and the tree stage chose an sg13g2_buf_4 there (+0.008 and -0.004 ns on its estimate). After routing,
the flow extracts the database as the sign-off does and sizes each clock's root and the buffers that it drives
against release 1.1's means. On the 5e46fff database that extraction read the sign-off's means to the picosecond
(``clk`` -0.048 and -0.016 ns, ``cfg_clk`` +0.080 and +0.017 ns). At 7f2d246:

::

    clock trim clk: -0.021 and -0.002 ns from release 1.1's mean at the slow and fast corners, -0.002 and -0.002 ns
        with clk_trunk_0 sg13g2_buf_8, clk_trunk_1 sg13g2_buf_16
    clock trim cfg_clk: +0.013 and -0.010 ns from release 1.1's mean at the slow and fast corners, +0.013 and -0.010
        ns with cfg_clk_root sg13g2_buf_4, clkbuf_0_cfg_clk sg13g2_buf_16, delaybuf_0_ sg13g2_buf_16

The sign-off then read ``clk`` at 2.216 and 0.945 ns (-0.010 and -0.005 ns) and ``cfg_clk`` at 1.204 and 0.493 ns
(+0.013 and -0.010 ns). The new root cell and its nets were routed again with no router violation and no antenna
fault, and the clock checks passed (skew at the port registers 0.090 ns).

Views
-----

``make views`` on run r17's database found two faults of the views scripts with the grade. The hand-off constraints
were written with 9.708 ns, because the script read the 103 MHz constraints, and the timing check failed every
endpoint by 1.012 ns. The script now takes the functional constraints from ``FUNC_SDC`` and the period from them.
The timing model's ``scan_in[6]`` port was 46 ps off the netlist at the slow corner, against the tolerance of 30 ps,
because the pin drove a 1,214 um wire to the first register of its chain and the model takes the wire as a lumped
pin load. The flow now puts a buffer beside every input pin whose farthest cell is more than 500 um away
(``scan_in[1]``, ``scan_in[4]`` and ``scan_in[6]`` in r18). Release 1.1's views with the changed scripts are
byte-identical to run r16's.

Not run in r18: DRC, LVS, the function groups and the views of an r18 database. Run r19 runs all of them.
