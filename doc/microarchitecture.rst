.. ----------------------------------------------------------------------
.. microarchitecture.rst
.. Unit boundaries and internal interfaces of bintan
.. ----------------------------------------------------------------------

=================
Microarchitecture
=================

1. Units
========

Every unit is one Verilog module in one file under ``rtl/``. All core
units run on ``clk`` with the synchronized core reset ``rst_n``
(asynchronous assert, active low). Ports named ``*_pulse`` or described
as a pulse are high for one cycle. Vectors of per-pipe or per-lane
signals are packed with index 0 in the low bits.

==================  ======================  =============================================
Module              Instance                Function
==================  ======================  =============================================
bintan              (top)                   wiring, reset synchronizer, scan ports
sample_writer       u_sample_writer         stream slave, per-channel counts, SRAM writes
sample_buffers      u_sample_buffers        four ``sram_512x32``, read capture, arbitration
despread_pipe       u_pipe0, u_pipe1        NCO, derotation, differential product, chips
softchip_rf         u_softchip_rf           8 slots x 40 chips, 2 write and NUM_LANES+1
                                            read ports
window_dispatch     u_window_dispatch       write limit, window order, lane assignment
correlator_lane     u_lane[N]               five-word read, 16 correlation sums
decision_unit       u_decision_unit         argmax, acquisition, tracking read, output
                                            FIFO, abort beats
context_scheduler   u_context_scheduler     visit queues, context load and save,
                                            context-valid, overrun
context_banks       u_context_banks         two ``sram_256x64`` with read capture
ahb_regs            u_ahb_regs              AHB-Lite slave and registers (``hclk``)
cdc_config          u_cdc_config            configuration snapshot, ``hclk`` to ``clk``
cdc_status          u_cdc_status            status counters and snapshot, ``clk`` to
                                            ``hclk``
reset_sync          u_reset_sync            core reset synchronizer with scan bypass
sync_2ff            (inside CDC units)      two-stage synchronizer
clock_gate          (inside softchip_rf)    integrated clock gate ``sg13g2_slgcp_1``
sram_512x32         u_sbuf0..3              sample buffer macro wrapper
sram_256x64         u_ctx_carrier,          context bank macro wrapper
                    u_ctx_sync
==================  ======================  =============================================

2. Shared Definitions
=====================

* Slot number ``{pipe, phase, pp}``: slots 0 to 3 belong to pipe 0 and 4 to
  7 to pipe 1. ``pp`` is the ping-pong bit of the visit.
* Chip ``k`` of a slot word (``k`` = 0 to 7) is at bits ``[4k+3:4k]``;
  slot position ``8 word + k``.
* Sample position ``i`` (signed, -2 to 63) of a window: phase ``i[0]``,
  end chip ``32 + (i >>> 1)``, oldest chip ``1 + (i >>> 1)``, slot
  position of the oldest chip ``(1 + (i >>> 1)) mod 40``.
* A derotated sample is packed as ``{Q'[6:0], I'[6:0]}``.
* The decision state word (64 bits) is private to ``decision_unit``; every
  other unit stores it unchanged. All zeros is the default state.
* Configuration, as delivered to the core (``cfg`` bus, 76 bits):

  ===========  ========  =======  =========================================
  Field        Bits      Reset    Use
  ===========  ========  =======  =========================================
  ch_enable    [31:0]    0        channel enables
  th_pre       [41:32]   96       preamble threshold on ``S_0``, unsigned
  th_sfd       [51:42]   128      delimiter threshold, unsigned
  freq_gain    [55:52]   12       frequency loop gain exponent
  tl_limit     [59:56]   4        timing integrator limit
  pre_max      [63:60]   15       preamble symbols in SFD1 before giving up
  reserved     [75:64]   0        zero
  ===========  ========  =======  =========================================

3. Interfaces
=============

3.1 sample_writer
-----------------

=====================  ===  ======  ===============================================
Port                   Dir  Width   Meaning
=====================  ===  ======  ===============================================
s_axis_tvalid          in   1       stream
s_axis_tready          out  1       low in reset, set at the first edge after the
                                    synchronized release, the third after the
                                    release of ``rst_n`` (interface section 1.1)
s_axis_tdata           in   16      ``{Q, I}``
s_axis_tdest           in   5       channel
write_valid            out  1       SRAM write request (registered)
write_bank             out  2       ``{channel[0], half}``
write_address          out  9       ``{channel[4:1], index[5:1]}``
write_data             out  32      sample in both halves
write_mask             out  32      ``0x0000FFFF`` even index, ``0xFFFF0000`` odd
half_done              out  1       pulse with the write of index 63
half_done_channel      out  5       channel of ``half_done``
writing_half           out  32      bit ``c``: half being filled by channel ``c``
=====================  ===  ======  ===============================================

3.2 sample_buffers
------------------

Per pipe ``p`` (packed ``[1:0]``, addresses ``[17:0]``, data ``[63:0]``):

=====================  ===  ======  ===============================================
Port                   Dir  Width   Meaning
=====================  ===  ======  ===============================================
write_*                in           from sample_writer
read_request[p]        in   1       read bank ``{p, read_half[p]}``
read_half[p]           in   1
read_address[p]        in   9
read_grant[p]          out  1       combinational: request and no write to that bank
read_valid[p]          out  1       two cycles after a granted request
read_data[p]           out  32      with ``read_valid``, from the capture flops
=====================  ===  ======  ===============================================

Each SRAM output is captured by a flop with no logic in front of it.

3.3 despread_pipe (parameter PIPE)
----------------------------------

=====================  ===  ======  ===============================================
Port                   Dir  Width   Meaning
=====================  ===  ======  ===============================================
start                  in   1       pulse: a visit begins
start_channel          in   5       channel of the visit
start_half             in   1       half to read
start_pp               in   1       ping-pong bit of the visit
start_phase            in   24      NCO phase
start_freq             in   24      NCO frequency
start_last0            in   14      derotated sample 62 of the previous visit
start_last1            in   14      derotated sample 63 of the previous visit
history_valid          in   1       pulse: one sync history word
history_index          in   2       sync word 0 to 3
history_data           in   64      four history words arrive after ``start``
read_*                 i/o          to sample_buffers, own pipe's port
write_limit            in   7       signed: highest sample index allowed
rf_write_enable        out  1       to softchip_rf write port ``PIPE``
rf_write_word          out  1       1: word write, 0: chip write
rf_write_slot          out  2       ``{phase, pp}``
rf_write_position      out  6       chip position (word write: ``{word, 3'b0}``)
rf_write_chip          out  4
rf_write_data          out  32
chip_written           out  1       pulse: sample ``chip_index`` written to the RF
chip_index             out  6       sample index ``j``
done                   out  1       pulse: sample 63 written
end_phase              out  24      ``phi_64``
end_last0              out  14      derotated sample 62
end_last1              out  14      derotated sample 63
end_error              out  21      frequency discriminator sum ``E``
busy                   out  1       between ``start`` and ``done``
=====================  ===  ======  ===============================================

History words are written to slot positions 0 to 31 of the phase before
the first sample read is issued.

3.4 softchip_rf (parameter NUM_LANES)
-------------------------------------

Write port ``p`` (0, 1) writes only slots ``4p`` to ``4p+3``. Read port
``r`` (0 to NUM_LANES, port NUM_LANES is the tracking port) returns
``rd_data`` combinationally from the registered select of the requester.
A read in the cycle of a write to the same word returns the old word; a
read in the next cycle returns the new one.

=====================  ===  =============  ======================================
Port                   Dir  Width          Meaning
=====================  ===  =============  ======================================
test_enable            in   1              clock gate test enable (scan_en)
write_enable           in   2
write_word             in   2
write_slot             in   4              2 bits per port
write_position         in   12             6 bits per port
write_chip             in   8              4 bits per port
write_data             in   64             32 bits per port
read_slot              in   3(N+1)         3 bits per read port
read_word              in   3(N+1)         word 0 to 4
read_data              out  32(N+1)
=====================  ===  =============  ======================================

3.5 window_dispatch (parameter NUM_LANES)
-----------------------------------------

=====================  ===  =============  ======================================
Port                   Dir  Width          Meaning
=====================  ===  =============  ======================================
write_start            in   2              pulse per pipe: a visit starts writing
write_pp               in   2              its ping-pong bit
chip_written           in   2              from the pipes
chip_index             in   12             6 bits per pipe
write_limit            out  14             7 bits signed per pipe
search_start           in   2              pulse per pipe: decision state loaded
search_pp              in   2
windows_done           out  2              pulse: all 64 windows read
tracking_busy          in   2              tracking read outstanding, per pipe
tracking_position      in   14             its ``b``, 7 bits signed per pipe
output_hold            in   1              output FIFO at 12 beats or more
lane_idle              in   N
lane_start             out  N              pulse
lane_slot              out  3N
lane_position          out  6N             slot position of the oldest chip
lane_tag               out  7N             ``{pipe, i[5:0]}``
lane_read_done         in   N              pulse: fifth word captured
window_count           out  2              windows read this cycle
=====================  ===  =============  ======================================

A window of a pipe is dispatched in position order, once its end chip is
written, to any idle lane, with pipes taken round-robin.

3.6 correlator_lane
-------------------

=====================  ===  ======  ===============================================
Port                   Dir  Width   Meaning
=====================  ===  ======  ===============================================
start                  in   1       accepted when ``idle``
start_slot             in   3
start_position         in   6       slot position of the oldest chip
start_tag              in   7
idle                   out  1       a new start may be given this cycle
read_slot              out  3       registered
read_word              out  3       registered
read_data              in   32
read_done              out  1       pulse: fifth word captured
result_valid           out  1       pulse, fixed latency after start
result_tag             out  7
result_sums            out  160     ``S_s`` at ``[10s+9:10s]``
=====================  ===  ======  ===============================================

3.7 decision_unit (parameter NUM_LANES)
---------------------------------------

=====================  ===  ==========  ==========================================
Port                   Dir  Width       Meaning
=====================  ===  ==========  ==========================================
lane_result_valid      in   N
lane_result_tag        in   7N
lane_result_sums       in   160N
state_load             in   2           pulse per pipe: a visit's state arrives
state_channel          in   10          5 bits per pipe
state_pp               in   2           ping-pong bit of the visit, per pipe
state_in               in   128         sync word 4 per pipe, as saved
state_config           in   152         ``cfg`` bits [75:0] per pipe, latched
visit_stale            in   2           level per pipe: suppress beats and updates
                                        of in-frame flags
windows_done           in   2           from window_dispatch
written_count          in   14          samples of the searched visit written,
                                        7 bits per pipe
state_done             out  2           pulse: all windows and tracking reads done
state_out              out  128         sync word 4 per pipe, positions
                                        rebased by -64 for the next visit
state_tracking         out  2           with ``state_done``: tracking state
state_freq_clear       out  2           with ``state_done``: save frequency zero
                                        (specification section 4.1); 2.5 has
                                        ``state_ended``, a frame's end alone
tracking_busy          out  2           to window_dispatch
tracking_position      out  14
track_read_slot        out  3           tracking read port (registered)
track_read_word        out  3
track_read_data        in   32
save_request           in   1           history save read from the scheduler
save_slot              in   3
save_word              in   3
save_grant             out  1           the read is issued this cycle
save_data              out  32          the word, the cycle after the grant
save_valid             out  1
abort_check            in   1           pulse: overrun or disable of a channel
abort_channel          in   5
output_hold            out  1           FIFO at 12 beats or more
m_sym_valid            out  1           output FIFO, 16 beats
m_sym_ready            in   1
m_sym_symbol           out  4
m_sym_channel          out  5
m_sym_metric           out  10
frame_pulse            out  1           a PHR low nibble was sent
abort_pulse            out  1           an abort beat was queued
=====================  ===  ==========  ==========================================

The tracking read of a decision at ``b`` starts once ``written_count``
reaches ``b + 2``, and ``written_count`` must describe the new visit from
the cycle after ``state_load``. ``tracking_busy`` is raised from ``state_load`` while a
decision or a tracking read of the visit is still due, so the early window
survives the decision latency. Both windows of a tracking read lie in one
slot with oldest chips one position apart, so one five-word read serves
both.

The decision state word is laid out as in the following table. The
position field holds the candidate in SEARCH and the next boundary in the
tracking states, and the count field holds whichever count the state uses.

=========  ======================================================================
Bits       Field
=========  ======================================================================
[2:0]      state: 0 SEARCH, 1 SFD1, 2 SFD2, 3 PHR_LO, 4 PHR_HI, 5 PSDU
[3]        candidate valid
[11:4]     position, signed: candidate, or next boundary (decision position while
           a tracking read is pending)
[19:12]    count: preamble count (SFD1), PHR low nibble (PHR_HI), PSDU symbols
           remaining (PSDU)
[24:20]    timing integrator ``T``, signed
[25]       tracking read pending (decision at 63, read as ``b = -1``)
[29:26]    decided symbol of the pending read
[30]       in frame (PHR_HI or PSDU)
[40:31]    peak of the last decision or confirmation: the level ``V`` of the
           faded rule (from 2.8) and the peak of the pending read
[41]       half vote of the timing integrator (from 2.5)
[42]       symbol grid kept (from 2.7)
[48:43]    symbol grid ``g``, kept with the frequency after a fallback (from 2.7)
[63:49]    zero
=========  ======================================================================


3.8 context_scheduler
---------------------

The scheduler owns the visit queues (one per pipe, 16 entries), the
pending, context-valid and stale flags, and the two context banks'
request ports. It serializes the two pipes' context loads and saves on
the banks, starts the pipe, the dispatcher and the decision unit for
each visit, computes the saved frequency, and reads the history chips
for the save through the decision unit's ``save_*`` service.

The pipe ports carry the ``despread_pipe`` port name behind ``pipe_``
(``history_*`` keeps its own name), packed per pipe. The configuration
input is named ``cfg`` because ``config`` is a reserved word in Verilog.
The ports are listed in the following table.

======================  ===  ======  ===============================================
Port                    Dir  Width   Meaning
======================  ===  ======  ===============================================
half_done               in   1       from sample_writer
half_done_channel       in   5
writing_half            in   32
cfg                     in   76      ``cfg`` bus, live
pipe_start              out  2       to the pipes' ``start``
pipe_start_channel      out  10      5 bits per pipe
pipe_start_half         out  2
pipe_start_pp           out  2
pipe_start_phase        out  48      24 bits per pipe
pipe_start_freq         out  48      24 bits per pipe
pipe_start_last0        out  28      14 bits per pipe
pipe_start_last1        out  28      14 bits per pipe
history_valid           out  2       to the pipes' ``history_*``
history_index           out  4       2 bits per pipe
history_data            out  128     64 bits per pipe
pipe_done               in   2       from the pipes' ``done``
pipe_busy               in   2       from the pipes' ``busy``
pipe_end_phase          in   48      24 bits per pipe
pipe_end_last0          in   28      14 bits per pipe
pipe_end_last1          in   28      14 bits per pipe
pipe_end_error          in   42      21 bits per pipe
write_start             out  2       to window_dispatch, with ``pipe_start``
write_pp                out  2
search_start            out  2       the cycle after ``state_load``
search_pp               out  2
state_load              out  2       to decision_unit
state_channel           out  10      5 bits per pipe
state_pp                out  2       ping-pong bit of the visit
state_in                out  128     64 bits per pipe
state_config            out  152     76 bits per pipe, level for the visit
visit_stale             out  2       level per pipe while its visit is searched
state_done              in   2       from decision_unit
state_out               in   128
state_tracking          in   2
state_freq_clear        in   2       ``state_ended`` in 2.5
save_request            out  1       to decision_unit
save_slot               out  3
save_word               out  3
save_grant              in   1
save_data               in   32
save_valid              in   1
carrier_request         out  1       to context_banks
carrier_write           out  1
carrier_address         out  8
carrier_write_data      out  64
carrier_read_valid      in   1
carrier_read_data       in   64
sync_request            out  1       to context_banks
sync_write              out  1
sync_address            out  8
sync_write_data         out  64
sync_read_valid         in   1
sync_read_data          in   64
abort_check             out  1       registered pulse
abort_channel           out  5
overrun_pulse           out  1       registered pulse
overrun_channel         out  5
======================  ===  ======  ===============================================

A load reads carrier words 1 and 0, starts the pipe when word 0 arrives
and then passes sync words 0 to 3 as history words two cycles apart. A
visit whose context-valid bit is clear makes no bank reads, so the
fields and history words are zero. The decision state (sync word 4) is
read only when the decision unit is free for the pipe, and
``state_config`` carries the fields ``cfg[63:32]`` latched at that
point (bits 31:0 and 75:64 are zero). The save writes carrier word 1,
sync word 4, carrier word 0 and then sync words 0 to 3, and a stale
visit is not saved. Overruns and falling enables are queued and given
to ``abort_check`` one channel a cycle, lowest channel first.

3.9 context_banks
-----------------

Two ports, ``carrier_*`` and ``sync_*``, each with ``request``, ``write``,
``address[7:0]``, ``write_data[63:0]``, and ``read_valid``,
``read_data[63:0]`` two cycles after a read request, from capture flops
at the macro outputs.

3.10 ahb_regs, cdc_config, cdc_status
-------------------------------------

``ahb_regs`` holds the registers of the interface document on ``hclk``
with ``hresetn``. It hands the configuration to ``cdc_config`` as
``config_h[75:0]`` with a ``config_changed`` pulse after every register
write, and reads status from ``cdc_status`` (``windows[31:0]``,
``overruns[15:0]``, ``frames[15:0]``, ``aborts[15:0]``,
``overrun_map[31:0]``, ``core_ready``, ``config_busy``).

``cdc_config`` moves a full snapshot with a four-phase request and
acknowledge, each crossing through ``sync_2ff``. The ``hclk`` side starts
a transfer after a write, after ``hresetn`` is released, and when it sees
the core leave reset (``core_ready`` rising through a synchronizer). The
``clk`` side captures the snapshot when the synchronized request is high
and its acknowledge low, so a reset of either side alone is followed by a
full transfer.

``cdc_status`` counts on ``clk`` (increments: ``window_count[1:0]``,
``overrun_pulse``, ``overrun_channel``, ``frame_pulse``, ``abort_pulse``)
and offers a snapshot continuously by the same four-phase scheme.
