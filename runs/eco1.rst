.. ==========================================================================
.. eco1.rst : record of the release 1.3 base and ECO 1
.. ==========================================================================

=====================================================
Glenelg-SF snoop filter: release 1.3 base and ECO 1
=====================================================

1. Base with spare cells (B17, B18, T27 to T31)
===============================================

The layouts of release 1.2 held no spare cells. Spare clusters are now
placed on a grid after global placement, fixed before the clock tree, and
their flops join the scan chains with D tied (the specification, section
on spare cells). The bank's memory clock taps aim 30 ps before the mean
register arrival instead of 140 ps after the port (the clocking document,
section 3.3).

Three things failed on the way and were fixed at their cause:

- The first top grid put clusters only where logic lay after global
  placement, and repair then buffered the long nets in the channels: four
  buffers lay 73.5 um from a spare (T27). Every grid point with free rows
  now gets a cluster, the small one without a flop where little logic lies.
- Two channel clusters by the north pins then got flops, whose lone clock
  leaf missed the 60 ps clock slew at TT by 0.8 ps (T29, sign-off
  ``clocks``: ``60.829 ps (at most 60), spare_c58_4_sdfhx1/CLK``). Full
  clusters now need 400 logic cells in their grid cell, which left 56
  spare flops (0.80%, T30), so the 14 full spine clusters hold six each.
- An ECO cannot rebuild the base, so the top's bank build had taken the
  top's ECO settings through make's command line once; the top's bank is
  now built in its own folder with its own settings.

The figures of the base are listed below (B18 and T31; the flat figures
from ``make check-clock`` on both final layouts).

===========================================  ==============  ==============
Figure                                       Release 1.2     Release 1.3 base
===========================================  ==============  ==============
Bank sign-off                                PASS (B16)      PASS (B18, record)
Bank setup / hold, sign-off                  +59.5 / +11.3   +64.3 / +12.4 ps
Bank power                                   16.66 mW        16.76 mW
Bank spares: area, flops, farthest cell      --              1.67%, 1.18%, 24.3 um
Top spares: area, flops, farthest cell       --              1.52%, 1.20%, 27.0 um
Skew with SRAM pins, SS, flat                86.7 ps         59.7 ps
Skew of flops, SS, flat                      53.1 ps         51.7 ps
Insertion, latest, SS                        499.2 ps        504.5 ps
Port registers, worst offset from 450 ps     -20.2 ps        +21.5 ps
===========================================  ==============  ==============

2. ECO 1 (E1)
=============

ECO 1 adds ``PROTOCOL_LOG`` (bank word 11) and passes word 11 through the
top's decode, as a metal-only change on the spares of B18 and T31 (the
specification, section on ECO 1). The first bank mapping took each cell
to the nearest free spare: the ack register's nets gained 30 um stubs and
its base path to the free list lost 70 ps (flow WNS -29.3 ps), and a log
flop's output shared its scan wire with a distant read gate (sign-off
``electrical``: ``spare_c01_16_nor2x1/B 0.3942 ns (at most 0.32)``). Each
ack bit is now tapped by one non-inverting spare in the cluster beside the
register, and each group of three log bits fills one cluster with its
control and read gates. The flow then read +38.7 ps, the base's +39.1 ps.

The sign-off lines of the ECO'd bank are below.

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        6 of 6 items passed
           note: nets_rerouted = 156, with no bound
   SIGNOFF PASS sf_bank_eco1: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

===========================================  ==============  ==============
Figure                                       Bank (E1)       Top (E1)
===========================================  ==============  ==============
Spare cells used                             107             8
Cells added, removed, moved, resized         0, 0, 0, 0      see section 3
Nets rerouted (sign-off ``frozen``)          156             see section 3
Setup / hold, sign-off                       +59.4 / +12.3   see section 3
Setup / hold, flow                           +38.7 / +12.3   +60.0 / +2.3 ps
Power                                        16.74 mW        see section 3
===========================================  ==============  ==============

3. Not checked
==============

The following were not run for release 1.3, for lack of time, and stay
open in ``signoff/pending``: one ``make signoff`` from a clean checkout
(base, both ECO stages, the four configurations and ``make checks``);
``make checks`` and ``make checks-eco1`` as wholes (only ``check-spares``,
``check-clock`` and the scan shift of the bank were run, on B17 to B18 and
T31); ``make check-extraction`` on the new layouts; the hand-off. The
sign-off of the top's base (T31) and of the ECO'd top were still running
when this record was written, and their results are not given here.
