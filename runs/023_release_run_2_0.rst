.. ----------------------------------------------------------------------
.. 023_release_run_2_0.rst
.. Release run of release 2.0
.. ----------------------------------------------------------------------

====================================
Run 023: Release Run of Release 2.0
====================================

``make release THREADS=4`` ran on the release commit ``c9ad4b6`` (design
files of commit ``41a3f33``, documents of the release), in the working
build of run 022, on a machine shared with the clean-checkout run 024.
It ran the sign-off's extraction alone, wrote the views from it and
checked them against flat timing, then the whole sign-off with the
release bars (``--release``), the project's own checks and the hand-off
package, in 38 minutes.

Sign-off
========

The whole run ended in SIGNOFF PASS with nothing pending, its figures
equal to the record of run 022 (record check 17 of 17)::

    figures: bench_windows_per_us=64 bench_overruns=0 synth_cells=43712
      die_area_um2=1.8805e+06 core_area_um2=1.8104e+06 cell_area_um2=8.2791e+05
      wire_length_um=2.6225e+06 power_mw=48.116 period_ns=8.333
      setup_slack_ns=0.72735 hold_slack_ns=0.048123 timed_endpoints=39611
      exceptions=14 excepted_endpoints=738 max_delays_ns=58.333
    SIGNOFF PASS bintan_compact: 31 passed; not applicable: frozen, levels, faults

The views written from the sign-off's extraction passed the check
against flat timing, 1,665 arcs with none tighter.

Own checks
==========

``make compact-own-checks`` passed: the floorplan check with 2.0's
settings, and the netlist grown by 800 flops failing it at 72.88%; scan
shift through the eight chains of 803 flops, with both faulty copies
failing; four-state reset of the 1.1 RTL and of 2.0's netlist; decision
latency; the register-file metrics; the plain SDC of both modes at the
three corners read back with no finding; the new abstract against the
layout, with the copy whose stream pin was moved to the east edge
failing.

Hand-off
========

``make compact-handoff`` wrote ``build/handoff_compact/`` with 25 files
and a manifest that names the clean release commit: GDS, DEF, the new
abstract LEF, the netlist with and without supply pins, Liberty and SPEF
of the slow, typical and fast corners, plain SDC of ``func`` and
``shift`` at each corner, timing reports of each mode and corner with
their excerpt, and the sign-off report. The excerpt of the timing
reports, read from the hand-off views, is the following.

=====  ======  ==========  =========  =========  ========  =======
Mode   Corner  Setup (ns)  Setup TNS  Hold (ns)  Hold TNS  Failing
=====  ======  ==========  =========  =========  ========  =======
func   slow    0.727       0.000      0.265      0.000     0
func   fast    2.715       0.000      0.048      0.000     0
func   typ     2.085       0.000      0.142      0.000     0
shift  slow    23.822      0.000      0.265      0.000     0
shift  fast    24.241      0.000      0.048      0.000     0
shift  typ     24.165      0.000      0.142      0.000     0
=====  ======  ==========  =========  =========  ========  =======

What was not run
================

The kit's density rules were not run. Its extra DRC rules ran once on
the same GDS during run 022 and found nothing.
