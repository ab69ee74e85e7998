.. ----------------------------------------------------------------------
.. 015_release_run.rst
.. Release run of bintan 1.0 and its hand-off package
.. ----------------------------------------------------------------------

========================================
Run 015: Release Run and Hand-off of 1.0
========================================

``make release`` was run on the build of run 014, the tree of commit
``ad978a9`` with the release documents being written. It found every
stage up to date, ran the whole sign-off with the release bars, the
project's own checks and ``make handoff``. The sign-off ended in SIGNOFF
PASS with nothing open, and every recorded figure within its bounds::

    PASS  rtl          7 of 7 items passed, 1137 s
    PASS  lvs          11 of 11 items passed, 1141 s
    PASS  drc          3 of 3 items passed, 1201 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bintan: 31 passed; not applicable: frozen, levels, faults

The own checks that followed passed, and each bad input failed as it
should::

    floorplan check passed: 0 failure(s)
    grown netlist failed the outline check, as it should
    scan_shift: SCAN SHIFT PASS: 8 chains, 4065 shift cycles, lengths 781 781 781 781 781 781 781 780
    reset_rtl: RESET STATE PASS: control outputs known for 200 cycles after release, 32 abort beats, unknown data outputs: none
    reset_netlist: RESET STATE PASS: control outputs known for 200 cycles after release, 32 abort beats, unknown data outputs: none
    u_softchip_rf: 7664 cells (1280 flops, 40 clock gates), cell area 151417.1 um2
    longest net: _3071_ 738.48 um, from u_softchip_rf._12232_/X to g_lane[3]
    latency: LATENCY PASS
    abstract check passed: 0 failure(s)
    moved pin failed the check, as it should
    constraints/bintan_func.sdc failed the check, as it should

The register file's longest read-port net fell from 1,175 um in run 009
to 738 um, with the read logic spread by the padding of run 011.

``make handoff`` wrote 25 files and the manifest into ``build/handoff/``.
The timing reports of the hand-off, made from the written netlist, the
SPEF of each corner and the plain SDC of each mode and corner, are
summed up in the following excerpt (``build/bintan/timing/excerpt.rst``).

=====  ======  ==========  =========  =========  ========  =======
Mode   Corner  Setup (ns)  Setup TNS  Hold (ns)  Hold TNS  Failing
=====  ======  ==========  =========  =========  ========  =======
func   slow    0.699       0.000      0.233      0.000     0
func   fast    2.775       0.000      0.086      0.000     0
func   typ     2.165       0.000      0.153      0.000     0
shift  slow    23.565      0.000      0.233      0.000     0
shift  fast    24.241      0.000      0.086      0.000     0
shift  typ     24.163      0.000      0.153      0.000     0
=====  ======  ==========  =========  =========  ========  =======

Worst setup and hold path of each mode and corner (slack in ns)::

    func   slow  setup   0.699  clk: g_pipe[1].u_pipe.s1_qc_low[3]$_DFFE_PP0P_/Q -> g_pipe[1].u_pipe.s2_q[5]$_DFFE_PP0P_/D
    func   slow  hold    0.233  clk: u_softchip_rf.word[38].value[31]$_DFF_PN0_/Q -> g_pipe[1].u_pipe.s1_qs_high[8]$_DFFE_PP0P_/SCD
    func   fast  setup   2.775  clk: m_sym_ready -> u_decision_unit.fill[4]$_DFF_PP0_/D
    func   fast  hold    0.086  clk: u_context_scheduler.save_low[4]$_DFFE_PP0P_/Q -> u_context_banks.u_ctx_sync.u_macro/A_DIN[4]
    func   typ   setup   2.165  clk: m_sym_ready -> u_decision_unit.fill[4]$_DFF_PP0_/D
    func   typ   hold    0.153  clk: u_context_scheduler.freq_new[23]$_DFFE_PP0P_/Q -> u_context_banks.u_ctx_carrier.u_macro/A_DIN[47]
    shift  slow  setup  23.565  asynchronous: rst_n -> u_sample_writer.count[18][0]$_DFFE_PP0P_/RESET_B
    shift  slow  hold    0.233  clk: u_softchip_rf.word[38].value[31]$_DFF_PN0_/Q -> g_pipe[1].u_pipe.s1_qs_high[8]$_DFFE_PP0P_/SCD
    shift  fast  setup  24.241  hclk: u_cdc_config.snapshot[29]$_DFFE_PN0P_/Q -> scan_lockup_1/D
    shift  fast  hold    0.086  clk: u_context_scheduler.save_low[4]$_DFFE_PP0P_/Q -> u_context_banks.u_ctx_sync.u_macro/A_DIN[4]
    shift  typ   setup  24.163  hclk: u_cdc_config.snapshot[29]$_DFFE_PN0P_/Q -> scan_lockup_1/D
    shift  typ   hold    0.153  clk: u_context_scheduler.freq_new[23]$_DFFE_PP0P_/Q -> u_context_banks.u_ctx_carrier.u_macro/A_DIN[47]

The hand-off reports agree with the sign-off at the typical and fast
corners within 14 ps. At the slow corner they are 117 ps more
pessimistic on the worst setup path, which is the same path in both,
because the hand-off SPEF is the flow's extraction with the capacitance
scaled, while the sign-off extracts with its own via resistances. The
sign-off figures are the ones signed off.

Not run: the kit's extra DRC rules and the density rules, as in run 004.
