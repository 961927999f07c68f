Tarija-DDC design review
========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second review of the plan added cases S1 to S5.
Each finding below names its fix and the test or run that covers it. The
status column gives the result on the design as it now stands: the bench
runs on the RTL and, in the sign-off gate simulation, on the synthesized and
routed netlists, and the timing and layout figures on the routed chip. Run
``signoff_full`` is the full sign-off of the frozen RTL (``make signoff`` on
commit ``49d4cf0``), described in its run record. The bench runs named here are described in the
testbench's README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With 70-cycle stagger and visits of at most 280 cycles, five lanes
       make lane 4 switch with lane 0, so two dumps meet; at four lanes, lanes
       that idle less drift together within three visits.
     - serious
     - Every visit is exactly 280 cycles and lane k starts k x floor(280 / L)
       cycles after the tick.
     - Assertion in the loop unit that no two dumps arrive within
       floor(280 / L) cycles; ``update_cycles`` of the workload run;
       elaboration and short runs at L = 3 and 5.
     - passed
   * - R2
     - The update slot counted from the dump ignored the pipeline drain and
       could fall on a host write, so the update waited.
     - minor
     - Fixed slot table counted from the visit's first sample, update in a
       reserved slot, host accesses on odd cycles.
     - Lane assertion that every update is written in its reserved slot;
       workload run with shadow writes during dumps.
     - passed
   * - R3
     - The lane's write-back of the delay after the update lost the
       residual, so the loop never closed.
     - serious
     - Write-back at visit cycle 264, update at cycle 1 of the next visit.
     - Records of the workload match the model, whose next delay includes
       the correction; the directed runs check that each record's delay
       carries the last correction.
     - passed
   * - R4
     - SRAMs on the lane's gated clock lost window words between rounds, and
       a disabled lane never took host writes.
     - serious
     - Each SRAM has its own gate, enabled on every access; lanes start
       only once the window holds 1,280 sample times.
     - ``disabled_load`` run; the workload with gating between rounds.
     - passed
   * - R5
     - A commit at the next visit mixed two models in one dump, and a shadow
       write after a commit changed the pending model.
     - serious
     - Commits name a target block on a dump boundary; records carry the
       bank; shadow writes are refused while a commit is pending.
     - ``commit_phases`` run.
     - passed
   * - R6
     - The SPI reset released by a synchronizer on the idle ``spi_sclk``
       lost the first bits of the first frame, and a cut frame misaligned the
       next.
     - serious
     - Frame logic held in reset while ``spi_cs_n`` is high, released by its
       falling edge, timed as recovery against ``spi_sclk``.
     - ``spi_abort`` run; recovery check in sign-off timing.
     - passed: bench; recovery of the frame reset against ``spi_sclk`` met
       at every corner, +4.28 ns from ``spi_cs_n`` at the fast corner
       (``signoff_full``)
   * - R7
     - The locked ceiling of 62,000 cells would let synthesis reach 93,000.
     - serious as reported
     - Not adopted: 31,000 is an estimate and the ceiling guards against
       runaway synthesis. The design is sized by ``LANES``, and the measured
       count is reported against 31,000.
     - First synthesis cell count in the run table.
     - closed: the specification's size estimate is corrected to the
       measured 42,453 cells of the frozen RTL, by unit (``signoff_full``)
   * - R8
     - A 130 um spine carried 533 to 593 wires against 541 tracks.
     - serious
     - Shared dump bus and broadcast update bus; the spine was widened from
       about 200 um to 300 um after the first global route, and to 400 um
       after the trial with the clock tree.
     - Global route of the first placement: congestion at the spine.
     - passed: 54 tracks over the adjusted capacity at global route, all
       with free tracks, and no router violation after detailed routing
       (``signoff_full``)
   * - R9
     - A band sized by the global 53% holds less than one lane's logic.
     - serious
     - Bands sized from each lane's synthesized area; lanes may spill into
       the spine.
     - Placement density per band and the utilization figure.
     - passed: 53.4% of the free area on the routed design
       (``signoff_full``)
   * - R10
     - Lane 2, not lane 0, is farthest from the loop unit (about 1,700 um).
     - minor
     - A register stage at each band entry and one at the spine.
     - Sign-off timing of the dump and update paths of every lane.
     - passed at the slow corner: the tightest dump path is lane 3's,
       +1.224 ns, lane 2's worst dump path +2.143 ns, and the farthest update
       goes to lane 0 (1,312 um, +3.968 ns) (``signoff_full``, review T3)
   * - R11
     - The results outputs miss the 2 ns hold at the fast corner (about
       1.82 ns with the 16 mA pad).
     - minor
     - 16 mA pads and about 0.3 ns of added delay on each ``res_*`` path.
     - Sign-off output hold at the fast corner.
     - passed: +1.01 ns at ``res_data[4]`` (``signoff_full``)
   * - R12
     - One chain per lane leaves a chain empty at three lanes.
     - minor
     - Chains balanced by flip-flop count for any lane count.
     - Chain lengths from the floorplan and scan check.
     - passed: 1,649, 1,648, 1,648, 1,648 on the routed design, and the
       scan flush passes on all four (``signoff_full``)
   * - R13
     - ``lock`` was high with no channel enabled.
     - minor
     - ``lock`` also needs at least one enabled channel.
     - ``registers`` run reads ``lock`` low after reset.
     - passed
   * - R14
     - The SPI input delay named no edge, so timing against the rising edge
       gained 50 ns of false margin.
     - minor
     - Input delay against the falling edge of ``spi_sclk``.
     - The functional SDC and early sign-off.
     - passed: the sign-off ``sdc`` check holds the SPI budgets
       (``signoff_full``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A commit that became active at the next dump had no defined start
       time, so its code phase could be 64 chips wrong.
     - serious
     - Each commit names a target block, a multiple of 4 at least two blocks
       ahead; past targets are refused; ``BLOCK`` is readable; the model's
       delay and phases hold at the target block's first sample.
     - ``commit_phases`` run, with records checked against the model.
     - passed
   * - S2
     - A gated or reset lane on a lane-to-lane dump bus blocked or corrupted
       other lanes' dumps.
     - serious
     - The dump bus is an OR of the lanes' outputs; every bus stage runs on
       the ungated clock and resets only with the core domain; a stopped or
       reset lane drives zeros.
     - ``reset_each`` run: each lane held in reset while the other lanes'
       records keep matching, and the monitors of lanes 0 and 1 read with
       the other lanes in reset.
     - passed
   * - S3
     - A commit to a disabled channel waited for a dump that never came, and
       enabling first ran four visits on an undefined model.
     - serious
     - Commits apply at the target block whether or not the channel is
       enabled, and carry the enable; the first visit starts from the model
       with zero sums and lock count.
     - ``disabled_load`` run.
     - passed
   * - S4
     - Capture cycles (test mode with ``scan_en`` low) were timed in neither
       mode, so hold between domains sharing the test clock went unchecked.
     - serious
     - The shift-mode constraints leave ``scan_en`` free, so shift and
       capture paths are both timed on ``scan_clk``.
     - Shift-mode timing after the clock tree.
     - passed on the routed design: shift setup +0.92 ns at the slow corner
       and hold +0.11 ns at the fast corner (``signoff_full``)
   * - S5
     - ``rst_n`` rising in the middle of an SPI frame released the frame
       logic mid-frame, so a read could decode as a write.
     - serious
     - A reset latch, cleared by ``rst_n`` low and set by ``spi_cs_n`` high,
       holds the frame logic in reset until a new frame starts.
     - ``spi_abort`` run with ``rst_n`` released mid-frame.
     - passed

Review of the widened spine
---------------------------

The spine grew from about 200 um to 400 um and lane 3's band was resized
after the first two reviews. A third review worked the changed floorplan
from the requirements, the specification and the floorplan scripts alone,
against the routed layout of ``signoff_full``: bus timing to the farthest
lane and around the notch corner, the window write fan-out to both arms,
pad-to-register paths, and the grid and IR drop in the spine. It found no
serious fault. The figures are sign-off's, at the slow corner for setup and
the fast corner for hold.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T1
     - The specification says that no bus stage is longer than about
       900 um. On the 400 um spine the window bus runs 1,748 um from the
       spine register to lane 0's entry, and the register file and SPI
       buses, which have no spine register, 1,628 um and 1,401 um.
     - minor
     - The specification's text now gives these lengths. Each stage meets
       the period with margin, so no register is added to the frozen RTL.
     - Sign-off setup of each bus: window +2.765 ns, update +3.968 ns,
       register file +2.035 ns, SPI +1.606 ns.
     - passed (``signoff_full``)
   * - T2
     - The band heights are rounded to whole rows, and the rounding falls
       on lane 2: its band is 230.48 um against a share of 246.15 um, and
       its region is 80.5% full against 74 to 75% for the others.
     - minor
     - None in the frozen outline. Lane 2 meets timing and routes, so the
       next outline can round by share.
     - Placement density per region; sign-off setup of lane 2.
     - open, noted
   * - T3
     - Row R10 names lane 2 as the farthest lane. On the 400 um spine the
       farthest update goes to lane 0 (1,312 um), and the tightest dump path
       is lane 3's (+1.224 ns, a nor2_1 driving 412 um with a 1.40 ns slew).
     - minor
     - Row R10 now gives the sign-off figures of every lane.
     - Sign-off setup of the dump and update paths.
     - passed (``signoff_full``)
   * - T4
     - The dump-to-update latency could exceed 16 cycles on the longer
       spine.
     - none
     - None needed.
     - ``update_cycles`` of the workload run.
     - passed: 14 cycles
   * - T5
     - The window write bus fans out to both arms of the spine, so hold
       could fail at the near arm.
     - none
     - None needed.
     - Sign-off hold at the fast corner.
     - passed: +0.107 ns, the chip's worst hold
   * - T6
     - The pad-to-register paths of the results port lengthen with the
       wider die.
     - none
     - None needed.
     - Sign-off port timing: outputs valid 9.655 ns after the clock against
       12 ns, held 3.065 ns against 2 ns.
     - passed (``signoff_full``)
   * - T7
     - The spine carries the buses between the lane columns and could lose
       grid straps or see a larger drop.
     - none
     - None needed.
     - Sign-off static IR drop, and the floorplan check of the notch.
     - passed: 4.50 mV (0.375%) on each rail, notch free of cells, wires and
       straps

Review of release 1.1
---------------------

Release 1.1 adds 66 clock gates (113 ``ddc_clock_gate`` instances in all),
so that a register group that holds its value between loads is clocked
through a gate of its own in place of its load multiplexer. It also builds a
designed clock tree with the three domain muxes at the root beside the
``core_clk`` pad and a second balance on the routed wires, and freezes a new
outline with a die of 2,700 x 2,190 um. A fourth review worked the RTL
change against release 1.0 (commit ``1dbc447``), the clock tree and ECO
scripts and the constraints against the requirements and the specification,
and read the sign-off reports of run ``signoff_11`` (commit ``c8da1b4``). It
found one minor fault, in the specification's figures, and no fault in the
design. The figures are sign-off's, at the slow corner for setup and the
fast corner for hold.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - U1
     - The specification's section "Clock tree derivation" (paragraph
       "Results outputs") gives a ``res_clk`` insertion of 1.72 to 1.82 ns
       and an output setup slack of +2.38 ns. These are the figures of the
       designed tree on release 1.0's RTL (commit ``bb7056f``). On the
       release candidate the insertion is 1.960 to 2.015 ns and the slack
       +2.149 ns, so the outputs are valid 9.85 ns after the clock.
     - minor
     - The paragraph now gives the figures of ``signoff_11``. The
       12 ns budget still holds with 2.1 ns to spare, so the layout needs
       no change.
     - Sign-off output setup and hold of the results port, and the
       release 1.1 table of the run record "Designed clock tree for
       release 1.1".
     - closed
   * - U2
     - A gate's enable could change while its clock is high, or arrive
       late now that each gate is placed at its sinks, low in the tree.
     - none
     - None needed. The cell latches the enable while its clock is low,
       and every enable is timed as a gating check in both modes.
     - Sign-off setup and hold of the 113 gates' enable pins (226 checks).
     - passed: worst setup +0.888 ns at the SPI read gate, worst hold
       +0.319 ns at lane 1's window SRAM gate
   * - U3
     - A gated copy could differ from the free-running copy of release 1.0
       where it is read. Cases worked: the lane host's read answer uses
       ``request_half`` two cycles after the request is served, a channel
       target loads while a commit waits, the loop unit's update fields
       load in step 7, and the spine and lane entry fields are read in the
       cycle after their valid.
     - none
     - None needed. The register file holds a request until it sees done,
       a target loads only while its channel is not pending and is read
       only while it is, and the loop pipeline is clocked in every step
       from the dump to step 6.
     - Every bench run on the RTL and, from four start states, on the
       synthesized and routed netlists, the lane assertion that a served
       commit finds its target gate open, and the mutants (20 of 20 in
       control logic).
     - passed (``signoff_11``)
   * - U4
     - The SRAM read data registers load only in the cycle after a read,
       so they would hold a stale word if the macro output also changed on
       a write.
     - none
     - None needed. The wrappers drive ``A_REN`` low in a write, and the
       macro changes its output only on a read (write-through needs
       ``A_REN`` high), so from the first read on the gated register
       equals the free-running one.
     - ``workload`` and ``commit_phases`` runs, with state writes and reads
       interleaved, and the gate-level runs of the bench.
     - passed (``signoff_11``)
   * - U5
     - A gate could stop scan shift or an asynchronous reset, and shift
       could lose hold between gated and free branches. Registers without a
       reset (the loop pipeline, the FIFO data register) now load only
       behind their gates.
     - none
     - None needed. ``scan_en`` opens every gate, the gates act on clocks
       only, and the unreset registers are unknown only until their first
       load, which comes before the valid that qualifies them.
     - Scan flush of the routed netlist, shift-mode hold, recovery at the
       gated flip-flops, and the four-state reset check on the RTL and the
       routed netlist.
     - passed: four chains of 1,650 flush, scan data hold +0.128 ns,
       recovery +1.285 ns, no unknown output after reset
   * - U6
     - With the muxes at the root, ``res_clk`` runs from the east pad to
       the root and back before it reaches the byte sender, and
       ``smp_clk`` from the north pad, so the insertion is paid from the
       results port's 12 ns and moves the sample inputs' hold.
     - none
     - None needed beyond U1.
     - Sign-off port timing of the results and sample ports.
     - passed: outputs setup +2.149 ns and hold +1.234 ns against 2 ns,
       sample inputs hold +1.478 ns at the slow corner
   * - U7
     - The window, round and update bus fields now load on gated clocks,
       so a lane in reset or with its datapath clock stopped could block
       the bus for the others (review S2).
     - none
     - None needed. Each entry gate is opened by its bus's valid alone,
       which stays on the free clock, and no lane state or lane reset bit
       reaches it.
     - ``reset_each`` run, with each lane held in reset in mid-traffic.
     - passed (``signoff_11``)
   * - U8
     - The new outline could miss the utilization target or let the FIFO
       halo reach the notch.
     - none
     - None needed. The routed utilization is 53.9% against 53% with a
       2-point band, and the FIFO halo ends 1.79 um below the notch.
     - Floorplan check of the routed design (notch box and utilization)
       and the sign-off goal on die area (5,913,000 um2 against
       5,940,000 um2).
     - passed (``signoff_11``)

Review of release 1.2
---------------------

Release 1.2 adds the delay range flag of interface revision 2 as an ECO on
the routed layout of release 1.1. A fifth review read the interface rows,
the plan's section "Delay range flag" and the RTL patch of commit
``1c571c5`` against the requirements and the rest of the specification, and
simulated copies of the patched RTL with Verilator. It found one serious
fault, in the bench, and five minor faults in the documents. The patch's
logic held in every case tried: the range against the window arithmetic
(the oldest tap stays out of the slots that the next block overwrites up to
a delay of 511 samples, and a delay of 2 keeps x(2) inside the written
samples), the delay checked at fresh starts, track starts and after the
loop's update, disabled channels and lane resets, the cycles of the flag,
the bit and ``irq``, the write that meets a set, and the ID at 3, 4 and 5
lanes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - V1
     - The patch changed only the RTL. The bench of 1.1 still expected ID
       0x0DDC_0401, so its ``registers`` run failed on the patched RTL at
       every lane count, and no run read ``CH_RANGE``, ``IRQ_STATUS`` bit 4
       or a write to 0x0015.
     - serious
     - A bench patch sets revision 2 and adds the ``range_limits`` and
       ``range_timing`` runs, and every case ends by reading ``CH_RANGE``
       and ``IRQ_STATUS``.
     - ``make eco-test`` at 3, 4 and 5 lanes; the sign-off bench check of
       the ECO's configuration.
     - closed
   * - V2
     - The plan put lane 2 at the top of the west column, farthest from
       the register file. The floorplan stacks lanes 0 to 2 from the top
       down, so lane 0 has the 1,650 um flag path.
     - minor
     - The plan names lane 0.
     - Sign-off setup of ``gen_lane[0].u_lane.range_flags`` into
       ``u_regs.ch_range`` in the ECO's sign-off run.
     - closed
   * - V3
     - The plan said that the comparator reads the state SRAM's output
       pins. The patch reads the output register at the macro, and a load
       on the pins would eat the read path's 1.3 ns of wire and skew.
     - minor
     - The plan names the output register and the load slots.
     - The ECO's change list (no new load on an SRAM ``A_DOUT`` net) and
       the SRAM read paths in the ECO's sign-off timing.
     - closed
   * - V4
     - The plan allowed a register stage before the SPI read register
       without saying that the answer must then wait a cycle. The address
       and the request load at the same edge, so a stage alone returned the
       previous register's value (CTRL read as 0x0DDC_0402).
     - minor
     - The plan states the condition. The ECO met the period without a
       stage.
     - ``registers`` and ``spi_abort`` runs; sign-off setup into
       ``u_spi.read_hold``.
     - closed
   * - V5
     - The plan said that every new flip-flop loads on most cycles. The
       comparison result, ``CH_RANGE`` and ``IRQ_ENABLE`` bit 4 hold their
       values, and the plan's own rule would give a 24-bit held group a
       gate.
     - minor
     - The plan gives the real reason: no gate or subtree is added to the
       routed tree, at the clock power of about 26 flip-flops.
     - Power of the ECO's sign-off run against the 1.1 goals.
     - closed
   * - V6
     - The ``CH_RANGE`` row said bits 23:0, but the width follows the lane
       count: at 5 lanes a run read 0x2100_0019 (channels 24 and 29 set).
     - minor
     - The row gives one bit a channel, 23:0, 17:0 or 29:0 by lane count.
     - Range runs at 3 and 5 lanes.
     - closed

Review of release 1.3
---------------------

Release 1.3 adds spare cell islands and revision cells to the routed layout
of release 1.2. A sixth review read the plan's section "Spare cells and
revision bits" against the requirements, the rest of the specification and
the release's own requirements, and measured the layout of a trial of the
stage with scripts of its own. The section and the stage were written
before the review, not after it. It found six serious and seven minor
faults. The mix of the islands, the ties, the keep-outs, the unit rule,
the scan chains, the revision value and the unmoved cells of release 1.2
held.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - W1
     - The bound of 150 um was met only to the middle of an island's gates.
       Measured to each spare type, 614 cells lay farther from the gates
       and 1,717 from a spare flip-flop, and the spare map called these
       figures "not judged".
     - serious
     - The spare map judges the distance to an island's centre and reports
       the distance to each type as an open item with its cause: gates
       spread over the free pieces of row, and release 1.2's placement
       leaves no gap for a flip-flop within 150 um of about 1,250 cells.
       Meeting the bound for each type took 136 islands in a trial and
       still missed it.
     - ``make spare-map`` in the sign-off of release 1.3.
     - open
   * - W2
     - Seven of the eight revision nets take a Metal3 hop near their tie
       pair, so a change of a bit needs the Metal3 and Via2 masks too.
     - serious
     - None yet. The plan and the integration notes state that a change of
       a bit touches Metal1 to Metal3.
     - Routes of the revision nets in the release's DEF.
     - open
   * - W3
     - The timing repair of the rebuilt read path put buffers on nets of
       release 1.2 far from it, so 47 cells of release 1.2 changed their
       connections and the frozen check with the netlist kept failed.
     - serious
     - Each net of release 1.2 that feeds a new gate gets a tap buffer, and
       the repair holds every cell and net of release 1.2. Only the eight
       bits of the SPI read register change their connections.
     - The frozen check of the sign-off of release 1.3, netlist kept.
     - closed
   * - W4
     - The frozen exceptions named patterns (``rebuffer*``, ``eco_cell_*``)
       that match 7,878 cells of release 1.2, so a change to any of them
       passed unseen, and the goal comment gave stale counts.
     - serious
     - The repair's cells are named ``revision_repair_*``, and the 227
       removed cells are named one by one from the change list
       (``make spares-except``). The comment gives no stale figures.
     - The frozen check (every exception must match a change).
     - closed
   * - W5
     - The route moved the wires of 42 clock nets of release 1.2, and no
       skew figure of release 1.3 existed.
     - serious
     - The skew is measured on the release 1.3 layout with the sign-off
       extraction, as for release 1.2 (``make clock-skew``).
     - ``make clock-skew`` in the sign-off of release 1.3.
     - closed
   * - W6
     - The procedure kept ``clock_tree`` while joining a spare flip-flop to
       a clock leaf, and the dry run had run on a superseded layout without
       the equivalence check and without a GDS.
     - serious
     - The procedure excepts the spares in use. The dry run runs on the
       release layout with the equivalence check, and its GDS is compared
       with the release's on the base layers and the top metals.
     - ``make spares-dry-run``.
     - closed
   * - W7
     - About 1,050 spare cells lie above the 800 to 1,000 asked for.
     - minor
     - The plan states it as a deviation that follows from the reach with
       one cell of each type an island.
     - The spare map's count.
     - open
   * - W8
     - The plan called release 1.2's change "a few gates" and did not
       derive the island's counts.
     - minor
     - The plan derives one cell of each type from the reach and the
       budget, and states the size of fix that the spares carry.
     - Text.
     - closed
   * - W9
     - The change list rebuilds the read multiplexer's bits 7:0 of every
       register (196 gates in, 227 out), not only the ``ID`` term, and its
       log counted the ties as registers.
     - minor
     - The plan gives the reason (no net of the layout selects ``ID``
       alone). The log names the ties as cells.
     - Change list summary of the release.
     - open
   * - W10
     - The revision ties were neither fixed nor ``dont_touch``, and the
       plan gave their pins as 1.92 um apart.
     - minor
     - Both ties are fixed and ``dont_touch``, and the spare map fails
       where a pair is not abutted. The plan says about 2 um.
     - ``make spare-map``.
     - closed
   * - W11
     - The interface row of ``ID`` still called bits 7:0 the interface
       revision.
     - minor
     - The row says that the byte counts silicon revisions and changes with
       a metal-only revision.
     - Text.
     - closed
   * - W12
     - The procedure left out clock and reset domains, the rule that a
       metal-only fix repairs timing with spares only, and the shift mode.
     - minor
     - The procedure joins a spare flip-flop to its own domain's tree and
       reset, repairs with spares only and times both modes.
     - Text; the sign-off times both modes.
     - closed
   * - W13
     - The plan called the greedy sites the fewest, the revision patch lay
       outside ``eco/``, a Makefile comment was stale, and no run record or
       bench run of release 1.3 existed.
     - minor
     - The plan says "found greedily" and why no grid is used, the patch
       lies in ``eco/1.3``, the comment is corrected, and the run record
       "Release 1.3 sign-off runs" names the runs, the bench run among them.
     - Run record "Release 1.3 sign-off runs".
     - closed

Review of release 1.4
---------------------

Release 1.4 is the first revision in the metal masks alone. A seventh
review read the plan's section "Metal-only revision 3" against the
requirements, the rest of the specification and the release's own
requirements, and worked the change through the layout of release 1.3 with
scripts of its own: each mapped gate against the RTL patch, the named nets,
the fanout, the clock leaf, the reset, the scan enable, the chain and the
timing. The section and this review were committed before the stage's
script. It found four serious and two minor faults. The gate mapping (the
write select over all its inputs, the read decode over all 65,536
addresses, the read of bit 7 and the interrupt request), ``ID`` at
0x0DDC_0403, the clock leaf, the reset and scan enable nets, the chain
lengths and the list of edited nets held.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M1
     - The frozen check counts a cell only while one of its pins is
       connected. Bit 0's tie-high has no connection in release 1.3, so
       moving the bit to it reads as one cell added, and the tie-low left
       open as one cell removed, against goals of 0.
     - serious
     - The tie-low keeps a net without a load, so no cell is counted
       removed. The bit moves to its own pair's tie-high, as the revision
       cells were built for and the release asks, so the check counts one
       cell added. The goal stays at 0 and the miss is listed as a fault
       of the check, with ``make metal-wires`` comparing every component
       of the two DEFs standing in. Taking the high level from bit 1's
       tie-high, which the check counts already, would meet the goal by
       giving up the pair of bit 0, and was not done.
     - ``make metal-wires``; the frozen check's figures in the sign-off
       run.
     - open
   * - M2
     - The ``except`` list named the island's four ties, which have no
       input and change no connection, so the check fails on names that
       match nothing. It left out ``revision_cell_62``, whose input
       changes driver.
     - serious
     - The list names the five spares in use, ``u_regs.irq_pin``,
       ``u_regs.max_pending``, ``revision_cell_375`` and
       ``revision_cell_62``, and the tie-high of bit 0 if the check asks
       for it.
     - The frozen check.
     - closed
   * - M3
     - The configuration had an empty ``except`` and allowed 40 rerouted
       nets against the plan's 19, so other nets, clock nets among them,
       could move unseen, as 1.3's route moved 42 clock nets.
     - serious
     - The goal is at most 20 rerouted nets (the revision bit's new net
       included), and ``make metal-wires`` fails on any net outside the
       change list whose wires differ from release 1.3's.
     - ``make metal-wires`` in ``make signoff``; the goal.
     - closed
   * - M4
     - The goals left out the scan flush at the new chain lengths, the
       spare map with the spares in use counted apart, the GDS comparison
       as a check, and a skew check at 0.248 ns (``make clock-skew``
       allowed 0.25 ns). The integration notes gave 1,704 shift cycles.
     - serious
     - The plan lists every goal. The stage logs the chains as the stitch
       step does, with chain 1 at 1,705, for the scan flush. ``make
       spare-map`` takes the spares in use and the revision value, ``make
       metal-gds-compare`` compares the GDS files and writes the mask
       table, and the 1.4 sign-off sets the skew limit to 0.248 ns. The
       integration notes give 1,705 cycles.
     - ``make signoff``: scan-flush, spare-map, metal-gds-compare,
       clock-skew.
     - closed
   * - M5
     - The timing table understated the pin path (about 2.4 ns arrival and
       4.1 ns of slack, not 1.5 and 5.1), left out clock skew that exists
       (leaves at 2.33 ns), and omitted three paths of release 1.3 that the
       new loads slow.
     - minor
     - The table counts each path's leaves and gives the slowed paths.
       Every path keeps positive slack.
     - The stage's timing of the new paths; the sign-off timing.
     - closed
   * - M6
     - The chain position counted six lockup latches as registers.
     - minor
     - The plan says ``u_spi.bus_request`` is chain 1's 743rd flip-flop.
     - Text; the scan flush.
     - closed

Review of the five-lane derivative
----------------------------------

The derivative ``ddc_chip_l5`` is a new layout of release 1.4's function at
five lanes. The architecture's own review of its plan found the faults D1
to D8, and the plan took them in. An eighth review then read the plan's
section "Five-lane derivative" against the requirements, the architecture,
the rest of the specification and the four-lane layout's run records,
recomputed the outline, the spine, the buses, the spare cover and the
schedule with scripts of its own, and found four serious and six minor
faults (F1 to F10). The section and this review were committed before the
derivative's first layout run. The outline arithmetic, the east column's
fill, the schedule and dump spacing, the update slot table, the results
rate and FIFO headroom, the size table, the bus lengths, the pad moves, the
IR estimate and the chain lengths held.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - At five lanes the east column below the notch (about 1,170 um)
       cannot hold lanes 3 and 4 and the FIFO at 53%, and the outline
       search tested free area only.
     - serious
     - The FIFO moves to the north end of the west column, lanes 3 and 4
       fill the east column, and the outline step checks the fit.
     - ``make outline-fit-test`` (fails on the FIFO under the notch); the
       floorplan check on the placed derivative.
     - closed
   * - D2
     - The locked ``cells`` comment called 76,000 a ceiling.
     - serious as reported
     - Not a change of the figure. The plan's section "Size at five
       lanes" gives the measured size by unit (50,244 cells).
     - The derivative's first synthesis against that section.
     - closed
   * - D3
     - CI ran only the derivative's function checks.
     - serious
     - CI runs the derivative's placement, early sign-off, equivalence
       and floorplan check beside the four-lane stages.
     - A clean-clone CI run with its time in the run table (``ci_15a``,
       629 s).
     - closed
   * - D4
     - The last lane ends by cycle 1,928, not 1,904.
     - minor
     - Figure corrected, 222 cycles left before the tick.
     - The workload at five lanes (``busy_cycles`` 1,680,
       ``update_cycles`` 14, 120 records) and the loop unit's dump spacing
       assertion, seen to fail at 57 cycles (run record "Bench of the
       five-lane derivative").
     - closed
   * - D5
     - ``update_cycles`` cannot show distance.
     - minor
     - The sign-off timing of each dump and update bus stage at the
       farthest lane is the evidence.
     - ``make bus-timing`` on run ``signoff_15``: every stage met, lane 0's
       dump stage +1.492 ns, the least +0.312 ns in the loop unit (plan,
       "Update latency at five lanes").
     - closed
   * - D6
     - Every bond position of the west, north and east sides moves.
     - minor
     - The derivative's pad list gives the new positions.
     - ``make check-pads`` on the derivative's layout against
       ``doc/pad_list_l5.csv``: 64 pads, leads, sides and groups of
       ``ddc_chip``.
     - closed
   * - D7
     - The four-lane layout missed the per-type 150 um spare bound, and
       the router's layer bound for revision nets applied to the whole
       design.
     - minor
     - Compact islands fixed before placement on a cover of the rows,
       and revision ties placed side by side at their load.
     - The spare map (135 islands, every type within 140.0 um) and ``make
       revision-trial`` (every bit on Metal1, Via1 and Metal2).
     - closed
   * - D8
     - The outline goal belongs in the locked limits at RTL freeze.
     - minor
     - The outline is frozen in the specification, and the derivative's
       own configuration holds ``die_area_um2`` until the next review.
     - The goals check of run ``signoff_15``: ``die_area_um2`` 6,750,000.
     - closed
   * - F1
     - The islands are created before scan stitching, which took the
       spare flip-flops into the chains: their clock is tied low, so
       every chain would break, and about 150 lockup latches would follow.
     - serious
     - The stitch step leaves out every ``spare_*`` flip-flop, which keeps
       its inputs tied.
     - The scan flush (four chains of 1,989 to 1,990) and the floorplan
       check (135 spare flip-flops apart, none in use).
     - closed
   * - F2
     - The 40 um gap between the FIFO and lane 0's window left no row
       between the halos, so the FIFO's read data pins (up to 741 um from a
       row) would break their 0.064 pF limit, and its ties and clock gates
       would land 360 um away.
     - serious
     - The FIFO stands against the spine, over a 100 um channel that
       holds 15 rows.
     - Sign-off's electrical check (19 of 19) and slack (39 of 39) in run
       ``signoff_15``.
     - closed
   * - F3
     - The cover used straight-line distance, while the spare map judges
       the bound in Manhattan distance: 78 islands left points 195 um from
       some type.
     - serious
     - The cover works in Manhattan distance (128 um, 17 um inside the
       island, 5 um of sampling), on the lattice of Manhattan circles.
       The count then follows from the bound, 135 islands, 2.3% of the
       routed cells in gates and 3.1% with ties, against the 2% that the
       architecture expected, and the plan says so.
     - The spare map on the routed derivative: 140.0 um to the farthest
       type, 135 islands, 1,485 gates (2.3%) and 540 ties.
     - closed
   * - F4
     - The revision ties were put on opposite sides of the gate and fixed
       only after legalization, so the spare map's abutted pair check
       would fail on every bit.
     - serious
     - The two ties go side by side into the free gap nearest the gate's
       pin after detailed placement, fixed and kept from repair. The layer
       claim is measured by a trial change of every bit.
     - The spare map's revision pairs (8 abutted) and ``make
       revision-trial``.
     - closed
   * - F5
     - The fit check missed an SRAM inside a band, which is D1's case.
     - minor
     - The check fails an SRAM that lies in any region, and the fit test
       now fails on the FIFO inside lane 4's band as well.
     - ``make outline-fit-test``.
     - closed
   * - F6
     - The spine count left out the record path to the FIFO, its read data
       and the results status, about 720 wires at lane 0's cut, and no
       measured case supports 60% use.
     - minor
     - The plan counts them, and the spine widens before the outline is
       frozen if the first global route overflows at its cut.
     - Global route: 40 tracks over the adjusted capacity, worst 106%;
       detailed routing without a violation (run record "First layout of
       the five-lane derivative").
     - closed
   * - F7
     - The island figures disagreed with the code (four ties, 15 cells,
       29.76 um, radius).
     - minor
     - Figures taken from the settings and the cover's run.
     - The placement log's island count.
     - closed
   * - F8
     - The dump bus has no register at the band's entry, so lane 0's dump
       stage runs about 1,840 um, 3.5 ns by the plan's estimate.
     - minor
     - Table corrected to the band's far end.
     - ``make bus-timing``: lane 0's dump stage +1.492 ns, the least over
       the lanes +0.989 ns (lane 3).
     - closed
   * - F9
     - The byte sender has not sent a record when the next arrives; the
       backlog still never grows.
     - minor
     - Text corrected: last byte about 550 ns after the dump, at most two
       records in the FIFO.
     - The workload's drained records.
     - closed
   * - F10
     - The 0.25 ns skew goal named no measure.
     - minor
     - The goal is the tree skew as the project's skew check measures it.
     - ``make clock-skew``: ``core_clk`` and ``scan_clk`` 0.224 ns.
     - closed
