.. ===========================================================================
.. first_full_pass.rst  First whole sign-off run of the routed block
.. ===========================================================================

==========================
First full pass to GDS
==========================

The first routed database of the frozen RTL (outline 216.486 x 135.270 um, L = 6) was built by ``make layout`` at
commit c434748 and given to the whole sign-off run (``signoff run signoff/weisshorn_rns.toml -j 8 --record``). The run
took 21 minutes. Before that commit detailed routing had stopped with DRT-0073 on all 1,243 bank pins, because the banks
were placed flush with the core top at a height that is no multiple of the M4 pitch (0.048 um), so no pin lay on a
track. The banks now sit on the track just below the core top, and routing finished with no violation.

1 Result
========

22 checks passed and six failed, as the excerpt below shows.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    FAIL  structure    5 of 7 items passed
            fail loop: 211 combinational loops not listed ...: (_058320_), (_058321_), ...
            fail drivers: 211 nets with drivers that can fight ...: load_ready, result_data[0], ...
    FAIL  equiv        4 of 7 items passed
            fail outputs: 211 of 299 outputs differ from the synthesised netlist: load_ready, result_valid, ...
    ERROR gatesim      12 of 13 items passed
            error final/build: ... Wire inputs its own output, creating circular logic (wire x=x)
    ERROR power        run the workload test=workload fails on the final netlist: ... load_ready low ...
    SIGNOFF FAIL weisshorn_rns (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, power, ir

2 Cause and fix
===============

Every failure had one cause. The clock-tree stage puts a buffer between each switching port and its logic. For an
output it moved the port onto the buffer's new net and left the old net, which still carried the port's name, on the
driver and the buffer's input. The netlist written from the database then drove each of the 211 output ports both from
its logic and, through the buffer, from itself. That is the loop and the double driver that structure reports, the
output mismatch in equiv and rtl, and the netlist that gate simulation cannot build, so power and ir had no activity.

The fix (commit 28742a2) keeps the port on its own net and moves the driver and any inner loads to the new net. On the
rebuilt layout the two checks that show the fault directly were rerun alone, as the table below shows.

==========================  ======================  ======================
Check                       First pass (c434748)    After the fix (28742a2)
==========================  ======================  ======================
structure                   211 loops, 211 drivers  7 of 7 passed
equiv                       211 outputs differ      6 of 6 passed
setup slack, SS func        +70.4 ps                see runs/README.rst
hold slack, FF              +10.2 ps                see runs/README.rst
==========================  ======================  ======================

The other checks of the first pass passed and are not affected by the port nets. The whole run was repeated on the
fixed layout; its figures are those of runs/signoff.csv and runs/README.rst.
