Run r12: release run of release 1.0
===================================

r12 is ``make signoff`` on a fresh clone of commit 3318476, the commit of release 1.0, with an empty build folder
and the thread counts pinned in the Makefile (flow 8, sign-off 8). The clone stood beside the project, so sign-off compared the
limits in ``signoff/`` with the locked ones. The flow took 20 minutes, the sign-off run 16 and the own checks and
views 2.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 947 s
    SIGNOFF PASS antlia_sce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    floorplan check: passed
    clock report: passed
    scan shift: all 8 chains passed
    views: passed

Every one of the 102 figures in the sign-off report equals r11's except the RTL simulation's wall time, and
``runs/signoff.csv`` came out unchanged, so the README's figures, taken from r11, stand for the release as they
are. The database is r11's (``6_final.odb`` SHA-256 ``ff16eb039cd7...``).

Hand-off views
--------------

``make views`` ran as the last part of ``make signoff`` and passed all 18 steps. Lines read::

    abstract  PASS database as signed off   6_final.odb ff16eb039cd7, sign-off input ff16eb039cd7
              PASS pins                     135 pins, 0 differ
              PASS free layers              TopMetal2 carry no obstruction
    gds       PASS pin shapes               262 in the layout, 262 in the abstract, 0 only in the abstract , 0 only in the layout
              PASS pin labels               135 labels, 0 not on their pin , 0 pins without a label
    timing    PASS worst setup              0.8484 ns, sign-off 0.8484 ns, difference +0.0000, tolerance 0.005   (func, slow)
              PASS worst hold               0.0288 ns, sign-off 0.0288 ns, difference +0.0000, tolerance 0.005   (func, fast)
              PASS endpoint slack           largest difference -0.0005 ns, 0 beyond 0.005 ns                     (func, fast)
    model     PASS port slack               largest difference +0.0163 ns, 0 beyond 0.030 ns                     (func, slow)
              PASS port slack               largest difference -0.0134 ns, 0 beyond 0.030 ns                     (func, fast)
              INFO model without derates    up to 0.266 ns above the derated netlist (evt_valid)                (func, slow)

Not compared: the reset ports against the models (the constraints bound them by a max delay, the models by
recovery arcs), views at the typical corner, and the supply-pin netlist outside ``func`` at the slow corner.
