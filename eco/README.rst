========================
Release 1.2 Metal Change
========================

Release 1.2 added STATUS bit 5 (RESULT_STALL) to the routed 1.06 GHz block and the 1.25 GHz grade as a change in
metal alone, built from the spare cells of section 8.4 of the specification. The RTL of every later release holds the
field, so no current layout needs these files, and neither the build nor CI reads them.

==========================  ==============================================================================
File                        Content
==========================  ==============================================================================
result_stall.patch          the RTL and testbench change that the metal change implements
result_stall.tcl            the change on the routed base: spare cells taken, rewired on M2 to M4
../tools/archive/           the make include that drove it (LAYOUT=stall)
==========================  ==============================================================================

They run at commit f9cf896, the release 1.2 commit, where the make include stands as tools/metal_change.mk.
There ``make signoff LAYOUT=stall`` builds the base layout, applies the change and signs it off, and GRADE=1250 does the
same for the grade.
