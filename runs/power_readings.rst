.. ============================================================================
.. power_readings.rst
.. Sign-off power against the idle-ratio reading
.. ============================================================================

=====================================
Power Readings Side by Side
=====================================

1. Question
===========

Run ``frozen_signoff`` reports 54.7 mW for the workload at TT (``power_mw``
in runs/signoff.csv), while the idle-ratio check reads 13.9 mW of
standard-cell power in the sustained window. Taking 12.4 mW of the total as
the fixed macro figure of the specification would leave about 42 mW of
standard-cell power over the whole run, three times the busiest window, so
one of the two readings looked wrong.

2. Comparison
=============

Both readings were taken on the layout of run ``frozen_signoff`` (commit
ee46b3b), at TT, with the idle-ratio script's own reader of the workload
dump. The dump comes from the workload run of the final netlist. The reader
was run over the whole run (0 to 27,983 ns) and over the sustained window
(4,911.5 to 17,199.5 ns), once with the flow's extracted parasitics and once
with the sign-off run's TT parasitics. Every pin was annotated in both
windows. Sign-off's figures are those of its report for the whole run.

The table gives each group in mW.

============== ============ ============ ============ ============
Group          Sign-off,    Own reader,  Own reader,  Own reader,
               whole run    whole run,   sustained,   sustained,
                            sign-off RC  sign-off RC  flow RC
============== ============ ============ ============ ============
Sequential     5.994        5.949        6.680        6.693
Combinational  2.965        2.966        3.380        3.441
Clock          3.335        3.334        3.688        3.759
Standard cells 12.294       12.249       13.748       13.893
Macro views    29.988       29.988       30.537       30.539
Macro figures  12.400       not added    not added    not added
Total          54.682       42.239       44.285       44.432
============== ============ ============ ============ ============

Internal, switching and leakage power agree in the same way: 37.157, 4.202
and 0.923 mW from sign-off against 37.113, 4.203 and 0.923 mW from the own
reader over the whole run.

3. Diagnosis
============

Neither reading is wrong. On the same netlist, corner, parasitics and window
the two agree within 0.8% in every group. The split of the 54.7 mW total was
misread. Sign-off's macro group holds 42.4 mW, which is the 30.0 mW that the
typical SRAM views' internal power gives at every clock edge plus the
specification's 12.4 mW of fixed macro power, which sign-off adds on top.
Standard cells take 12.3 mW over the whole run, below the 13.7 mW of the
sustained window, as expected of a run that also holds the start, the drain
and the idle window.

The idle ratio is taken over standard cells only, so the reading needed no
fix. The ratio check now starts the workload from X and applies the reset as
silicon does, instead of from registers at zero. The table below gives the
ratio before and after that change.

=================================== =============== ===============
Run                                 Start           Idle ratio
=================================== =============== ===============
``frozen_signoff`` (commit ee46b3b) registers at 0  8.3% (1.154 of
                                                    13.893 mW)
same layout rebuilt from commit     X, then reset   8.3% (1.154 of
4b6260b, start from X                               13.886 mW)
``release_1_0`` (commit bf79f41)    X, then reset   8.0% (1.127 of
                                                    14.110 mW)
=================================== =============== ===============

4. Not checked
==============

The SRAM figures rest on typical-only views and are estimates. Glitch power
is left out by both readings, since their activity comes from simulations
without cell delays.
