.. ==========================================================================
.. synthesis.rst : first synthesis counts and the table size
.. ==========================================================================

==============================================
Glenelg-SF snoop filter: first synthesis runs
==============================================

1. Cell counts and the table size
=================================

The plan expected about 24,000 cells a bank and 15,000 in the top, and set
``PET_ENTRIES`` (16 to 48 accepted) after the first synthesis to bring the
bank nearest 24,000 cells. The bank was synthesized with the project's
synthesis script at two sizes (``make LEVEL=sf_bank WORK=build/try48
PET_ENTRIES=48 synth`` against the flow's run at 40 entries, RTL of commit
``36a7e2d``). The counts are listed below.

===============  ==========  ==========  ============  ==============
PET_ENTRIES      Cells       Registers   Area          Worst slack
===============  ==========  ==========  ============  ==============
40               14,323      3,974       8,966.6 um2   -86.5 ps
48               15,139      4,270       9,130.0 um2   -159.2 ps
===============  ==========  ==========  ============  ==============

The slack is the synthesis estimate before any repair, with ideal clocks
and fan-out wire loads. The flow's later runs gave 10,856 cells at 16
entries and 13,074 at 32. No legal size comes near 24,000, so 48 was set:
it is the nearest, and it also gives the largest eviction rate bound
(48 entries over a residency of about 90 cycles). The RTL's default was
moved to 48 (commit ``8c179e2``) and the flow builds the bank with the
RTL's own value. The plan's counts were estimates, and the bank stays about a third
below its figure. At the freeze (commit ``d9f5fc9``) synthesis gives 15,453 bank
cells and 20,006 top cells (sign-off ``size``).

2. Placement
============

The placed results of both levels, their worst paths and the pictures are
in the floorplan document, section 10 (bank +80.3 ps, top +30.1 ps of setup
slack at the slow corner, commit ``716cbff``), and the later layout runs in
``runs/runs.rst``.
