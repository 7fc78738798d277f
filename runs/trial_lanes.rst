.. ===========================================================================
.. trial_lanes.rst  Lane count chosen from the trial placement
.. ===========================================================================

=====================================
Trial placement: choice of the lanes
=====================================

The lane count L was set from the placed cell count of a trial placement, as the specification requires, and not from
the synthesis count alone. Each count was synthesized at the slow corner with LVT cells only and the 943 ps clock, then
placed on an outline sized from 46% utilization, with scan flops, taps and placement repair in. The placed count below
holds standard cells before the clock tree and hold repair, taps and end caps aside.

The counts for each L tried are given in the table below.

=====  ==================  ============  ===============================================
L      Synthesized cells   Placed cells  Note
=====  ==================  ============  ===============================================
5      42,271              43,627        8,700 below the 51,000 planned cells
6      50,239              52,150        nearest, 1,150 above
7      58,658              60,864        9,900 above
=====  ==================  ============  ===============================================

L = 6 is kept. It is also the planned value, so the specification's figures at L = 6 stand. Synthesis met 943 ps by
its own layout estimate at L = 5 (4 ps to spare) and missed it by 9 ps at L = 7, so timing does not argue against
six lanes either.

At L = 6 the placed design reached a setup slack of +55.2 ps at SS in func (TNS 0) with ideal clocks, 28 ps of
uncertainty and 5% derates, against the stage target of -47 ps. The paths that bind are the lanes' Montgomery
reducers (u_scale_reduce, u_result_reduce) and the Booth stage of the multiplier. The fabric clock has +436 ps.

Not done in this trial: the clock tree and hold repair add cells after placement, so the final count is higher (see the
first full pass). The trial for L = 5 and 7 was placed once each and not routed.
