Tarija-DDC releases
===================

Release 1.6
-----------

Release 1.6 is commit ``f1777da``, and the derivative is signed off by two
runs on one clean clone of it, beside a copy of the locked files (run record
"Release 1.6 sign-off runs").

* ``release_make_16b``: ``make signoff`` built the derivative from the RTL to
  the filled GDS (``final.def`` beginning ``a57631a9b22b4b3b``), and every
  project check passed: the floorplan and scan check, the scan flush, the
  four-state reset, EM, the clock skew, the 14 read-backs of the hand-off
  views, the reports, the spare map, the pad check, the revision trial and
  the pictures. The sign-off command passed 28 checks and stopped in LVS,
  because the run was started with ``HOME`` unset, and Magic crashes
  without it before reading the layout.
* ``release_signoff_16c``: the sign-off command on the same clone and
  layout with ``HOME`` set, with ``--record``, ended with SIGNOFF PASS, 29
  checks passed, LVS among them, goals 7 of 7, with the same figures.

Release 1.6 mends two faults of release 1.5 and lays the five-lane
derivative out again, from the RTL, on the same stage scripts. The RTL of
release 1.1 and the patches of releases 1.2 to 1.5 stay as they are, and
``eco/1.6/`` holds the mends, their tests and the sign-off bench list:

* The loop unit gives D = -128 for a dump whose early power is zero and
  whose late power is not, as the plan's "Loop unit" asks; release 1.5
  limited it to -127. The ``loop_floor`` run (cases ``loop_floor``,
  ``loop_floor_l3`` and ``loop_floor_l5``) checks the record after such a
  dump and the track word's corrections, -0x0080_0000 and -2,048 at
  ``LOOP`` = 0x62, at 3, 4 and 5 lanes, and joins the sign-off list.
* ``FIFO_LEVEL`` bits 24:16 return the larger of the largest-level register
  and the level now, so they never read below bits 8:0. The ``fifo_level``
  run and a section of the register file bench check it at 3, 4 and 5
  lanes.
* The floorplan check counts every placed standard cell in utilization,
  the spare cells among them, and shows the spares apart as well.

Release 1.5's layout fills 55.7% of its free area by that count, over the
band of 53% +- 2. The derivative's placement now gives one tie to up to 16
constant SRAM pins of one level within 40 um along a pin edge (290 ties for
1,984 pins, which repair had tied one by one), and places each revision
bit's ties so that no two bits' nets cross; the ECO stages keep the revision
nets' layer bound, and ``test_mode``'s net gets a buffer, which repair
leaves out because the pin is constant in both modes. ``ID`` still reads
0x0DDC_0503, and the interface is unchanged. The run record "Mends of
release 1.6 on the five-lane derivative" gives the layout runs.

Figures

=========================================  ===================  ======================  ======================
target                                     goal or limit        1.5                     1.6
=========================================  ===================  ======================  ======================
loop discriminator, E = 0 and L > 0        -128                 -127                    -128
``FIFO_LEVEL`` bits 24:16 to bits 8:0      never below          one below at times      never below
utilization, routed, every placed cell     53% +- 2             55.7% (missed)          54.88%
setup, slow corner, functional / shift     0 or better          +0.312 / +0.847 ns      +0.315 / +1.366 ns
hold, worst of both modes                  0 or better          +0.058 ns               +0.065 ns
results outputs into 10 pF                 12 ns, 2 ns hold     +1.855 / +1.079 ns      +1.768 / +1.238 ns
power, clock power at the workload         47.5, 11.25 mW       33.38, 9.90 mW          32.94, 9.44 mW
static IR drop                             3%                   0.433%                  0.458%
DC electromigration at 125 C (estimate)    within limits        45% Metal1              43% Metal1
clock tree skew, slow corner               0.25 ns              0.224 ns                0.217 ns
DRC, router violations                     none                 0, 0                    0, 0
distance to every spare type               150 um               140.0 um                140.0 um
revision bit change                        Metal1 and Metal2    Metal1, Via1, Metal2    Metal1, Via1, Metal2
coverage, lines / branches                 90%                  99.8% / 99.5%           100% / 99.8%
mutants, all / control                     85% / 70%            29/30, 20/20            29/30, 20/20
=========================================  ===================  ======================  ======================

The 1.5 figures come from run ``signoff_15`` (commit ``d7da12e``) and the
floorplan check of the rebuilt layout (run ``l6_base15``), the 1.6 figures
from run ``release_make_16b`` (commit ``f1777da``) and the project's checks
on its layout. The README's table "Release 1.6" gives every target.

Checks left out
   ``fifo_level`` runs in ``make l5-test`` only, since the sign-off command
   takes twelve bench runs. No case has a dump with late power zero, so D at
   127 is checked by the model's self-tests alone.

Open items
   Utilization lies 0.12 points under the band's top, and the spares
   with their ties take 1.36 points of it. ``ID`` reads 0x0DDC_0503 on
   releases 1.5 and 1.6 alike. The open items of release 1.5 stay.

Release 1.5
-----------

Release 1.5 is commit ``90763e0``, and the derivative is signed off. Two
runs on clean clones of it, each beside a copy of the locked files (run
record "Release 1.5 sign-off runs"), gave these verdicts.

* ``release_make_15``: ``make signoff`` built the derivative from the RTL to
  the filled GDS, byte-identical to the layout of the record run
  ``signoff_15`` (``final.def`` beginning ``cc795f73b9bef1e6``). The
  sign-off command ended with SIGNOFF PASS (30 checks passed, the lock,
  goals and record checks among them), and the project's own checks passed:
  the floorplan and scan check, the scan flush, the four-state reset, EM,
  the clock skew, the 14 read-backs of the hand-off views, the hand-off
  reports, the spare map, the pad list check, the revision trial and the
  pictures. It took 83 minutes at eight flow threads and four sign-off
  jobs, beside the other two runs.
* ``release_bar_15``: ``signoff run signoff/ddc_chip_l5.toml --release``
  after the same flow ended with SIGNOFF PASS with nothing open, 30 checks
  passed (73 minutes in all).

A third clean clone ran ``make signoff-14`` (run ``release_make_14b``): it
rebuilt release 1.4's ``final.def`` byte-identical to ``release_make_14``'s
(``ee84c3d2fa80f995``) and ended as that run did, SIGNOFF OPEN with 30
checks passed and the frozen check's goal open.

Release 1.5 is a second die, the five-lane derivative ``ddc_chip_l5``. It
carries the function of release 1.4 at five lanes, 30 channels with six a
lane, and eleven SRAMs, in the same package with the same pads in the same
order on every side, at every target of the four-lane chip. The host sees
30 channels, ``ID`` 0x0DDC_0503 and a supply current of about 28 mA at the
workload (interface, "Five-lane derivative"). The RTL is the locked RTL with
the patches of releases 1.2 to 1.4, and ``eco/1.5/lanes.patch`` sets the
default ``LANES`` to 5 in the top and the bench, since the sign-off command
elaborates both without a parameter override; it is the only RTL change.
``eco/1.5/tb.patch`` and ``eco/1.5/design.patch`` hold the bench at five
lanes: the five-lane cases, the workload's drained-record bound from its
channel count (120), the clear of an ``IRQ_STATUS`` bit in the cycle of its
event at four and five lanes, and the sign-off list of eleven runs. The
interface now states that the event wins that cycle.

The derivative is a block of the flow: ``make BLOCK=ddc_chip_l5`` runs the
four-lane chip's stage scripts and rules with its settings, frozen outline
and layout hook (``flow/ddc_chip_l5/``), and ``make signoff`` builds and
signs it off. ``make signoff-14`` signs off release 1.4 as ``make signoff``
did before, and its ``final.def`` stays byte-identical to release 1.4's.

Floorplan and outline
   The FIFO stands at the north end of the west column against the spine,
   over a 100 um channel of rows, lanes 0 to 2 below it, and lanes 3 and 4
   fill the east column below the notch; the capture stands at the spine's
   north end and the loop unit spreads along its east part. The core is
   1,968.96 x 1,765.26 um and the die 2,700 x 2,500 um (6,750,000 um2, the
   derivative's outline goal). The outline step checks the fit, and fails on
   the four-lane arrangement at five lanes (``make outline-fit-test``).

Spares and revision bits
   135 islands of 15 cells (eleven spare types and four ties), fixed before
   placement on a lattice cover of the rows, put every standard cell within
   140.0 um of every spare type (Manhattan, bound 150 um): 1,485 spare gates
   and 540 ties, 2.3% of the 65,896 placed cells in gates and 3.1% with the
   ties. Each revision bit's two ties stand side by side next to the pin of
   the gate that reads it, and a trial change of every bit, routed again,
   keeps every bit's net on Metal1, Via1 and Metal2 (``make
   revision-trial``).

Figures

=========================================  ===================  ======================  ======================
target                                     goal or limit        1.4 (four lanes)        1.5 (five lanes)
=========================================  ===================  ======================  ======================
sign-off command                           SIGNOFF PASS         OPEN (goal of the       PASS, 29 checks
                                                                frozen check)
channels, ``ID``                           as specified         24, 0x0DDC_0403         30, 0x0DDC_0503
records drained in 40,000 cycles           96; 120              96                      120
busy, switch idle, update cycles           1,680, 24, 16        1,680, 24, 14           1,680, 24, 14
standard cells at synthesis                about 38,000 at 5    41,846                  50,284
die                                        6,750,000 um2 (1.5)  2,700 x 2,190 um        2,700 x 2,500 um
utilization, routed, every placed cell     53% +- 2             55.8% (missed)          55.7% (missed)
setup, slow corner, functional / shift     0 or better          +0.392 / +0.942 ns      +0.312 / +0.847 ns
hold, worst of both modes                  0 or better          +0.099 ns               +0.058 ns
results outputs into 10 pF                 12 ns, 2 ns hold     +2.141 / +1.237 ns      +1.855 / +1.079 ns
power, clock power at the workload         47.5, 11.25 mW       26.35, 7.11 mW          33.38, 9.90 mW
static IR drop                             3%                   0.369%                  0.433%
DC electromigration at 125 C (estimate)    within limits        46% Metal1              45% Metal1
clock tree skew, slow corner               0.25 ns              0.248 ns                0.224 ns
DRC, LVS, router violations                none                 0, 0, 0                 0, 0, 0
scan chains                                within 5%            1,650 to 1,705          1,989 to 1,990
distance to every spare type               150 um               231 um (flip-flop)      140.0 um
revision bit change                        Metal1 and Metal2    Metal3 hop              Metal1, Via1, Metal2
coverage, lines / branches                 90%                  99.8% / 99.5%           99.8% / 99.5%
mutants, all / control                     85% / 70%            29/30, 20/20            29/30, 20/20
=========================================  ===================  ======================  ======================

The 1.4 figures come from run ``release_make_14`` (commit ``0ed8d28``), the
1.5 figures from run ``signoff_15`` (commit ``d7da12e``) and the project's
checks on its layout, but the mutants, which come from the bench with the
tests of mutants 96 and 100 (commit ``43c2d65``, run record "Bench of the
five-lane derivative"; ``signoff_15`` caught 19 of 20 control mutants with
the earlier bench).

Checks left out
   The derivative's bench list holds eleven runs; ``first_round`` and
   ``lanes5`` run only in ``make l5-test``, and ``disabled_load`` has no
   five-lane case. Survivor 29 is proved with the four-lane miter's lane
   count, which changes only the stagger of lanes other than lane 0.

Open items
   Utilization counted with every placed cell is 55.7%, over the band of
   53% +- 2; the release's floorplan check counted the 2,025 spare cells
   apart (54.3%). Release 1.6 meets the band on a new layout.
   The spares' share is 2.3% in gates and 3.1% with ties, against about 2%;
   the outline goal stands in the derivative's own configuration until it
   joins the locked limits.

Release 1.4
-----------

Release 1.4 is commit ``0ed8d28``. It is not signed off: two runs on clean
clones of it, each beside a copy of the locked files (run record "Release
1.4 sign-off runs"), gave these verdicts.

* ``release_make_14``: ``make signoff`` rebuilt releases 1.1 to 1.4 from the
  RTL, byte-identical to their release runs, and filled the GDS of 1.3 and
  1.4. The sign-off command ended with SIGNOFF OPEN on the 1.4 chip (30
  checks passed, the lock, frozen, goals and record checks run, the goals
  open), and the project's own checks, the clock skew check at 0.248 ns,
  the spare map, the component, wire and GDS comparisons with release 1.3,
  the 14 read-back checks of the hand-off views, the hand-off reports and
  the pictures passed. It took 72 minutes.
* ``release_bar_14``: ``signoff run signoff/ddc_chip_metal.toml --release``
  ended with SIGNOFF FAIL on the same goal, 30 checks passed.

The goal that fails is the frozen check's count of added cells, 1 against
none (see "Open items").

Release 1.4 is the chip's first revision in the metal masks alone. It adds
the active-low option of ``irq``: ``IRQ_ENABLE`` bit 7, reset 0, makes the
pin active low, ``STATUS`` bit 2 reads the pin's level, and a reset by
``rst_n`` clears the bit, so the pin is low until the host sets it again
(interface, "Interrupt pin"). ``ID`` reads 0x0DDC_0403, silicon revision 3.
The RTL, bench and design changes are patches in ``eco/1.4/``, applied after
release 1.3's, and ``signoff/ddc_chip_metal.toml`` signs off the chip with
the same limits, a ``[frozen]`` table whose start is release 1.3's routed
layout, and goals of its own.

What changed
~~~~~~~~~~~~

* The interface's register rows and its section "Interrupt pin", the
  integration notes' power-up steps, ``irq`` timing and chain 1's shift
  length (1,705 cycles), and the reference model's ``IRQ_ENABLE``, pin level
  and ``ID``.
* The plan's section "Metal-only revision 3" and its review ("Review of
  release 1.4", M1 to M6), both committed before the stage's script.
* ``eco/1.4/rtl.patch``: the polarity register, the pin's XOR, the read of
  bit 7 and revision 3. ``eco/1.4/tb.patch``: the runs ``irq_polarity``
  and ``regs_irq`` at 4, 3 and 5 lanes, pin monitors in every run and
  revision 3 in the existing runs. ``eco/1.4/design.patch``: the sign-off
  bench runs ``irq_polarity`` in place of one of its two ``reset_all``
  seeds.
* Metal-only stage (``make metal-layout``): the change list
  ``flow/metal_changes.tcl`` on release 1.3's routed database. It takes
  five spares of island ``spare_i001``, joins the flip-flop to
  ``clknet_leaf_56__0505_``, the core reset and chain 1 after
  ``u_spi.bus_request``, moves revision bit 0 to its tie-high, and routes
  the 20 edited nets again with every other net's wires held.
* Own checks: ``make metal-wires`` (every component and net against 1.3's
  DEF), ``make metal-gds-compare`` (every GDS layer but Metal1 to Metal5
  and Via1 to Via4 equal, and a table of those that differ), the spare map
  with the spares in use counted apart, the floorplan check with a spare
  flip-flop in use on a chain, and a skew limit of 0.248 ns for 1.4.
* ``make signoff`` signs off release 1.4; ``make signoff-13`` signs off
  release 1.3. CI runs the sign-off command's coverage and mutants checks
  again, on release 1.4's configuration, and the 1.4 stage.

Spares and masks
~~~~~~~~~~~~~~~~

==========================  ======================  ===========================
function                    spare                   connections
==========================  ======================  ===========================
polarity register           ``spare_i001_dff_0``    leaf ``clknet_leaf_56__0505_``,
                                                    reset ``net5476``, chain 1
load multiplexer            ``spare_i001_mux2_0``   write data bit 7, select of
                                                    ``IRQ_ENABLE`` writes
pin polarity                ``spare_i001_xor2_0``   into ``u_regs.irq_pin``'s D
read term of bit 7          ``spare_i001_and2_0``   ``IRQ_ENABLE`` decode
read merge                  ``spare_i001_or2_0``    into ``revision_cell_375``'s A1
==========================  ======================  ===========================

The other 1,051 spares stay tied. The masks that change are Via1, Metal2,
Via2, Metal3, Via3, Metal4, Via4 and Metal5 (drawn shapes and their fill);
Metal1, every base layer, TopMetal1, TopMetal2, TopVia1 and TopVia2 are
equal to release 1.3's GDS.

Targets
~~~~~~~

Each figure names its run and commit.

.. list-table::
   :header-rows: 1

   * - target
     - specification or goal
     - 1.3 (``release_make_13``, ``1aaee7a``)
     - 1.4 (``release_make_14``, ``0ed8d28``)
     - status
   * - sign-off command, both modes, three corners
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - SIGNOFF OPEN, 30 checks passed, the goals open on cells added 1
       (fault of the check, ``tb/pending``); SIGNOFF FAIL with
       ``--release`` (``release_bar_14``)
     - open
   * - active-low ``irq``, silicon revision 3
     - as specified
     - not present; ``ID`` 0x0DDC_0402
     - ``irq_polarity`` and ``regs_irq`` pass at 4, 3 and 5 lanes; ``ID``
       0x0DDC_0403
     - met
   * - cells added / removed / moved / resized against 1.3
     - 0 / 0 / 0 / 0 (goals)
     - -
     - frozen check 1 / 0 / 0 / 0; DEF comparison 0 / 0 / 0 / 0
     - open (tool)
   * - nets rerouted, every other net's wires kept
     - 20 or fewer (goal), ``make metal-wires``
     - -
     - 20, every other net and component equal
     - met
   * - masks changed
     - Metal1 to Metal5 and Via1 to Via4 only
     - -
     - Via1 to Via4 and Metal2 to Metal5; the other 30 GDS layers equal
       (``make metal-gds-compare``)
     - met
   * - spares
     - -
     - 1,056 tied
     - 5 in use (island ``spare_i001``), 1,051 tied (``make metal-spare-
       map``)
     - reported
   * - utilization over the area left by SRAMs, halos and notch, every
       placed cell (floorplan check from release 1.6 on)
     - 53% +- 2
     - 55.8%
     - 55.8%
     - missed
   * - distance from a standard cell to an island's centre
     - 150 um or less
     - 149.5 um
     - 149.5 um
     - met
   * - distance to the nearest free spare of each type (``make metal-
       spare-map``, run record "Metal-only revision 3 on release 1.3")
     - 150 um or less
     - gates 155.2 to 163.9 um, flip-flop 230.9 um
     - AND 195.4, OR 191.8, multiplexer 191.8, XOR 184.5, other gates
       155.2 to 163.9, flip-flop 230.9 um
     - open
   * - layers of a revision bit's change
     - Metal1 and Metal2
     - 7 of 8 nets take a Metal3 hop
     - bit 0: Via1, Metal2, Via2, Metal3
     - open
   * - polarity register: leaf, reset, chain
     - free ``core_clk`` leaf, core reset, chain within 5%
     - -
     - ``clknet_leaf_56__0505_`` (4 sinks), core reset, chain 1 after
       ``u_spi.bus_request``
     - met
   * - power at the workload, typical corner
     - 38.0 mW or less
     - 26.35 mW
     - 26.35 mW
     - met
   * - clock power at the workload
     - 9.0 mW or less
     - 7.10 mW
     - 7.11 mW
     - met
   * - clock tree skew, slow corner (``make clock-skew``)
     - 0.25 ns and 1.3's 0.248 ns or less
     - ``core_clk`` 0.248, ``scan_clk`` 0.248 ns
     - ``core_clk`` 0.248, ``scan_clk`` 0.248 ns; the new flip-flop's
       leaf 14.6 ps later, other sinks within 2 ps (run
       ``metal_partial``)
     - met
   * - core clock, setup at the slow corner with OCV
     - 7.2727 ns, 220 ps uncertainty
     - +0.392 ns (shift +0.943 ns)
     - +0.392 ns (shift +0.942 ns); new paths +1.79 ns (stage, run
       ``metal_stage2``)
     - met
   * - hold at slow and fast corners
     - 0 or better
     - +0.099 ns
     - +0.099 ns
     - met
   * - results outputs into 10 pF
     - valid within 12 ns, held 2 ns
     - setup +2.142 ns, hold +1.237 ns
     - setup +2.141 ns, hold +1.237 ns
     - met
   * - real-time drain, records in 40,000 core cycles
     - 96 or more
     - 96
     - 96
     - met
   * - static IR drop per rail
     - 3%
     - 0.369% VDD, 0.315% VSS
     - 0.369% VDD, 0.315% VSS
     - met
   * - DC electromigration at 125 C (estimate)
     - within limits
     - worst 46% Metal1 at cell pins
     - worst 46% Metal1 at cell pins
     - met
   * - router violations, DRC, LVS
     - none
     - 0, 0, 0
     - 0, 0, 0
     - met
   * - scan: four chains within 5%, flushed
     - 5%
     - 1,651/1,704/1,650/1,650
     - 1,651/1,705/1,650/1,650 (3.3%), all four flush; 95 spare flip-
       flops off the chains
     - met
   * - four-state reset, no control output unknown
     - none unknown
     - none
     - none; seen to fail with the polarity register unreset
     - met
   * - equivalence
     - proved
     - 1.3 netlist to its synthesis and RTL
     - 1.4 netlist to the resynthesized 1.4 RTL (6 of 6 items) and the
       RTL
     - met
   * - hand-off views read back
     - 14 checks
     - 14 passed
     - 14 passed
     - met
   * - coverage
     - 90% lines and branches
     - 99.8% / 99.5%
     - 99.8% / 99.5%
     - met
   * - mutants
     - 85% of 30, 70% of 20 control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (survivor mutant 29, proved equivalent)
     - met

Open items
~~~~~~~~~~

* The frozen check counts revision bit 0's tie-high as an added cell,
  since it has no connection in release 1.3 (1 against the goal of 0). It
  stands in ``tb/pending`` as a fault of the check; ``make metal-wires``
  shows every component unchanged. The sign-off command therefore ends with
  SIGNOFF OPEN on release 1.4, not SIGNOFF PASS.
* The register file's cells lie up to 195.4 um from a free AND (184.5 to
  191.8 um from a free OR, multiplexer or XOR) with island ``spare_i001``'s
  gates in use.
* Revision bit 0's change took Via1, Metal2, Via2 and Metal3.
* The cycle from a write of bit 7 to the pin is checked exactly in the
  register file bench alone, which the sign-off command does not run.
* The open items of releases 1.3, 1.2 and 1.1 stay, but for the dry run's
  untried spare flip-flop, which release 1.4 used.

Release 1.3
-----------

Release 1.3 is commit ``1aaee7a``, signed off by two runs on clean
clones of it (run record "Release 1.3 sign-off runs"):

* ``release_make_13``: ``make signoff`` rebuilt releases 1.1 and 1.2 from the
  RTL, byte-identical to their release runs, then the spare stage of
  release 1.3 and the filled GDS. The sign-off command ended with SIGNOFF
  PASS on the 1.3 chip (30 checks, the frozen, goals and record checks
  included), and the project's own checks, the clock skew check, the spare
  map, the 14 read-back checks of the hand-off views and the hand-off
  reports passed.
* ``release_bar_13``: ``signoff run signoff/ddc_chip_spares.toml --release``
  ended with SIGNOFF PASS, with nothing open.

Release 1.3 prepares the chip for a fix in the metal masks alone. It adds
islands of spare cells to the routed layout of release 1.2 and takes the
revision byte of ``ID`` from revision cells that a metal change can set.
The function is that of release 1.2, and ``ID`` reads 0x0DDC_0402. No cell
of release 1.2 moves, and the clock tree and the scan chains keep their
cells and connections. The RTL change is a patch of its own in
``eco/1.3/``, which make applies after release 1.2's, and the release has
its own sign-off configuration, ``signoff/ddc_chip_spares.toml``, with the
same limits, a ``[frozen]`` table whose start is release 1.2's routed
layout and which keeps its netlist, and goals of its own.

What changed
~~~~~~~~~~~~

* The plan's section "Spare cells and revision bits" and its review
  ("Review of release 1.3", W1 to W13; the open ones are below), the
  ``ID`` row of the interface, and the integration notes' section "Spare
  cells and revision bits" with the islands table and the metal-only
  procedure.
* ``eco/1.3/rtl.patch``: the revision cell (``ddc_revision_cell``, a
  tie-high and a tie-low cell) and the revision byte of ``ID`` from eight
  of them; ``eco/1.3/design.patch`` and ``eco/1.3/tb.patch`` add its file
  to the design and to the register file bench.
* Spare stage (``make spares-layout``): the revision patch synthesized with
  the frozen settings, a change list against release 1.2's netlist with the
  revision ties as free leaves, tap buffers for the new gates on the nets of
  1.2, island sites chosen to reach every standard cell, the islands and
  their ties in free sites, the filler of 1.2 kept where no new cell lies,
  incremental routing and a repair that holds every cell and net of 1.2
  (run record "Spare cells and revision bits as an ECO on release 1.2").
* Spare map check (``make spare-map``), seen to fail on 13 bad inputs
  (``make spare-test``); the islands picture ``doc/spares.png``.
* Metal-only dry run (``make spares-dry-run``) with a comparison of the
  GDS layers that such a change keeps.
* The floorplan check and the scan flush count spare cells and spare
  flip-flops apart, and the views' read-back of the parasitics counts a
  spare's open output as open. CI runs release 1.3, compiles the benches
  at -O0 and leaves coverage and mutants to ``make signoff``.

Spare figures
~~~~~~~~~~~~~

From the spare map and the frozen check of run ``release_make_13``, against
the goals that ``signoff/ddc_chip_spares.toml`` stated before the first
sign-off run of release 1.3.

====================================  ================  ======================
figure                                goal              release 1.3
====================================  ================  ======================
islands                               -                 96
spare cells, each type                -                 96 (1,056 in all)
ties                                  -                 288 low, 96 high
largest distance to an island centre  150 um            149.5 um
largest distance to each gate type    150 um            168.3 um (open)
largest distance to a flip-flop       150 um            230.9 um (open)
revision byte                         0x02              0x02
cells added                           2,200 or fewer    1,915
cells removed                         227 or fewer      227
cells moved                           none              0
cells resized                         (not a goal)      0
nets rerouted                         4,000 or fewer    2,565
====================================  ================  ======================

The DEF holds 1,923 new cells: the 1,056 spares and their 384 ties, the 16
revision ties, 196 gates of the rebuilt read path, 171 tap buffers on the
nets of release 1.2 that feed them and 100 repair cells. The frozen check
counts 1,915 of them. The eight that it leaves out are the revision cells'
idle ties, which have no connection, and the check counts a cell only
while one of its signal pins is connected (run record "Spare cells and
revision bits as an ECO on release 1.2"). The cells removed are the
gates and buffers of release 1.2's read multiplexer that fed only bits 7:0
of the SPI read register.

Targets
~~~~~~~

Each figure names its run and commit.

.. list-table::
   :header-rows: 1

   * - target
     - specification or goal
     - 1.2 (``release_make_12``, ``d3cefe2``)
     - 1.3 (``release_make_13``, ``1aaee7a``)
     - status
   * - sign-off command, both modes, three corners
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (frozen with the netlist kept)
     - met
   * - spare cells
     - about 2% of the standard cells, 800 to 1,000
     - none
     - 1,056 in 96 islands (96 of each type), 384 ties, 2.0% of 52,792
     - 2% met, range exceeded
   * - distance from a standard cell to an island's centre (``make spare-
       map``)
     - 150 um or less
     - -
     - 149.5 um
     - met
   * - distance to each spare type of the nearest island
     - 150 um or less
     - -
     - gates 168.3 um (495 cells beyond), flip-flop 230.9 um (1,704
       beyond)
     - open
   * - islands among each unit's cells (register file, SPI port, loop
       unit, results formatter, each lane's control)
     - two or more
     - -
     - 5, 2, 6, 4 and 3, 2, 2, 4
     - met
   * - revision cells: ``ID`` low byte from tie pairs, changed on Metal1
       or Metal2 alone
     - 0x02, Metal1 and Metal2
     - constant
     - 0x02; 7 of 8 nets take a Metal3 hop at their pair
     - open
   * - cells added / removed / moved / resized (frozen, against 1.2)
     - 2,200 / 227 / 0 / - (goals)
     - 998 / 323 / 0 / 0 (against 1.1)
     - 1,915 / 227 / 0 / 0
     - met
   * - nets rerouted
     - 4,000 or fewer (goal)
     - 2,845 (against 1.1)
     - 2,565
     - met
   * - metal-only dry run: spare buffer into a net, base layers and top
       metals kept (``make spares-dry-run``)
     - frozen passes, GDS layers kept
     - -
     - frozen and equiv pass; 30 kept GDS layers equal
     - met
   * - power at the workload, typical corner
     - 38.0 mW or less
     - 26.32 mW
     - 26.35 mW
     - met
   * - clock power at the workload
     - 9.0 mW or less
     - 7.08 mW
     - 7.10 mW
     - met
   * - clock tree skew, every sink at its active edge, from the pad's
       core pin, slow corner (``make clock-skew``)
     - 0.25 ns or less; 1.3 keeps 0.241 ns or better
     - ``core_clk`` 0.241, ``scan_clk`` 0.241 ns
     - ``core_clk`` 0.248, ``scan_clk`` 0.248 ns
     - 0.25 met, 0.241 missed
   * - core clock, setup at the slow corner with OCV
     - 7.2727 ns, 220 ps uncertainty
     - +0.358 ns (shift +0.957 ns)
     - +0.392 ns (shift +0.943 ns)
     - met
   * - hold at slow and fast corners
     - 0 or better
     - +0.099 ns
     - +0.099 ns
     - met
   * - results outputs into 10 pF
     - valid within 12 ns, held 2 ns
     - setup +2.145 ns, hold +1.236 ns
     - setup +2.142 ns, hold +1.237 ns
     - met
   * - real-time drain, records in 40,000 core cycles
     - 96 or more
     - 96
     - 96
     - met
   * - utilization over the area left by SRAMs, halos and notch
     - 53% +- 2%
     - 54.5%
     - 55.8% with every placed cell, 54.6% without the 1,440 spare cells
       and ties (floorplan check of the release, which counted the
       spares apart)
     - missed
   * - static IR drop per rail
     - 3%
     - 0.369% VDD, 0.275% VSS
     - 0.369% VDD, 0.315% VSS
     - met
   * - DC electromigration at 125 C (estimate)
     - within limits
     - worst 46% Metal1 at cell pins
     - worst 46% Metal1 at cell pins, 10% grid vias
     - met
   * - router violations, DRC, LVS
     - none
     - 0, 0, 0
     - 0, 0, 0
     - met
   * - the kit's extra DRC rules
     - none
     - 0 on the release GDS (run ``drc_extra_12r``)
     - 0 (run ``drc_extra_13``, on the GDS of ``signoff_13``, whose 57
       layers equal the release's)
     - met
   * - scan: four chains within 5%, flushed
     - 5%
     - 1,651/1,704/1,650/1,650
     - unchanged, all four flush; 96 spare flip-flops off the chains
     - met
   * - four-state reset, no control output unknown
     - none unknown
     - none
     - none
     - met
   * - equivalence
     - proved
     - ECO'd netlist to the patched synthesis and RTL
     - 1.3 netlist to its synthesis and RTL (sign-off), views' netlist to
       the 1.3 netlist
     - met
   * - hand-off views read back
     - 14 checks
     - 14 passed
     - 14 passed
     - met
   * - coverage
     - 90% lines and branches
     - 99.8% / 99.5%
     - 99.8% / 99.5%
     - met
   * - mutants
     - 85% of 30, 70% of 20 control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (survivor mutant 29, proved equivalent)
     - met

Figures recorded
~~~~~~~~~~~~~~~~

``runs/signoff.csv`` holds the figures of ``ddc_chip_spares`` as run
``signoff_13`` (commit ``235695b``) recorded them, on the same layout
(``final.def`` SHA-256 beginning ``a894943f641d6ac8``).

Open items
~~~~~~~~~~

* The distance to each spare type of an island exceeds 150 um (gates
  168.3 um, flip-flop 230.9 um). The bound holds to every island's centre.
  Release 1.2's placement leaves no gap for a spare flip-flop within
  150 um of about 1,250 cells.
* Seven of the eight revision nets take a Metal3 hop at their tie pair, so
  a change of a revision bit touches Metal1 to Metal3.
* 1,056 spare cells, above the 800 to 1,000 asked for.
* The tree skew is 0.248 ns against release 1.2's 0.241 ns (goal 0.25 ns).
* The change list rebuilds the read multiplexer's bits 7:0 of every
  register rather than the ``ID`` term alone.
* The dry run used a spare buffer only.
* The open items of releases 1.2 and 1.1 stay.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

On the sources of release 1.3 the sign-off command's mutants check catches
29 of 30 mutants and 20 of 20 control mutants, and coverage is 99.8% of the
lines and 99.5% of the branches, as on those of release 1.2. The survivor
is mutant 29 of 1.1's draw, proved equivalent (``make proof-visit-start``).

Release 1.2
-----------

Release 1.2 is commit ``d3cefe2`` ("ECO stage: the new flip-flops are spread
over the clock leaves..."), signed off by two runs on clean clones of it
(run record "Release 1.2 sign-off runs"):

* ``release_make_12``: ``make signoff`` rebuilt release 1.1's layout from the
  RTL, byte-identical to that of ``signoff_11``, then the ECO of release 1.2
  on it and the filled GDS; the sign-off command ended with SIGNOFF PASS on
  the ECO'd chip (30 checks, the record and goals checks included),
  and the project's own checks, the clock skew check, the 14 read-back
  checks of the hand-off views and the hand-off reports passed.
* ``release_bar_12``: ``signoff run signoff/ddc_chip_eco.toml --release``
  ended with SIGNOFF PASS, with nothing open.

Release 1.2 adds the delay range flag of interface revision 2. A lane checks
the delay that each visit of an enabled channel starts from, and a delay
outside 2 to 500 samples sets the channel's bit in ``CH_RANGE`` (0x0015) and
``IRQ_STATUS`` bit 4, which ``IRQ_ENABLE`` bit 4 enables onto ``irq``.
``ID`` reads 0x0DDC_0402. Nothing else changes: the schedule, the drain and
the results of channels in range are those of release 1.1.

Because release 1.1 is frozen and signed off, the change is an ECO on its
routed layout. Its RTL and scripts stay as they are, so that make rebuilds
its layout, and ``make signoff-11`` still signs it off. The RTL and bench
changes are patches in ``eco/`` that make applies to a copy, and the ECO has
its own sign-off configuration, ``signoff/ddc_chip_eco.toml``, with the same
limits, a ``[frozen]`` table whose start is 1.1's routed layout, and goals
of its own.

What changed
~~~~~~~~~~~~

* Interface revision 2 (interface, "Delay range", the ``CH_RANGE`` row and
  "Where requests meet") and the plan's section "Delay range flag", reviewed
  as "Review of release 1.2" (V1 to V6, all closed).
* ``eco/rtl.patch``: a comparator and a 6-bit flag register in each lane,
  the sticky ``CH_RANGE`` bits, ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 4 and
  the read data in the register file, the ``ID`` revision, and assertions of
  the flag's cycle. ``eco/tb.patch``: the runs ``range_limits`` and
  ``range_timing`` of the chip bench and ``regs_range`` of a register file
  bench, with the model's range check (``eco/README.rst``).
* ECO stage (``make eco-layout``): the patched RTL synthesized with the
  frozen settings, a change list made against the routed layout's own
  netlist and proved cone by cone, the new cells placed in free sites with
  every 1.1 cell locked, the new flip-flops on leaves of the ungated
  ``core_clk`` tree and in scan chain 1, incremental routing, repair with
  the 1.1 cells held, shift hold, fill and GDS (run record "Delay range flag
  as an ECO on release 1.1").
* The clock report times every sink at its active edge, and the skew goal is
  judged on the tree from the pad's core pin (plan, "Clock tree
  derivation"; run record "Two skew figures of release 1.1").
* Mutant 29 of 1.1's draw is proved equivalent (``make proof-visit-start``).

ECO figures
~~~~~~~~~~~

The sign-off command's frozen check gives these figures for run
``release_make_12``, against the goals that ``signoff/ddc_chip_eco.toml``
stated before the first sign-off run of the ECO.

==================  =====================  ================
figure              goal                   release 1.2
==================  =====================  ================
cells added         1,100 or fewer         998
cells removed       400 or fewer           323
cells moved         none                   0
cells resized       (not a goal)           0
nets rerouted       3,000 or fewer         2,845
==================  =====================  ================

The change list of the patch's synthesis adds 54 flip-flops and 592 gates
and removes 323 cells of 1.1's read multiplexer and its buffers; the other
added cells are the buffers and hold cells of the repair, most on the flag
wires and the new read path.

Targets
~~~~~~~

The 1.2 column comes from the run ``release_make_12`` of commit ``d3cefe2``, the
1.1 column from the run ``signoff_11`` of commit ``c8da1b4``, and the 1.1
tree skew from the run ``clock_skew_trace`` on the layout of
``release_make_11``.

===========================================  =================  =================  =================
target                                       goal or limit      1.1                1.2
===========================================  =================  =================  =================
sign-off command                             SIGNOFF PASS       PASS, 29 checks    PASS, 30 checks
cells added / removed / moved by the ECO     1,100 / 400 / 0    -                  998 / 323 / 0
nets rerouted by the ECO                     3,000              -                  2,845
power at the workload, typical corner        38.0 mW            26.03 mW           26.32 mW
clock power at the workload                  9.0 mW             6.98 mW            7.08 mW
tree skew, slow corner, ``core_clk``         0.25 ns            0.188 ns           0.241 ns
setup, slow corner, functional / shift       0 ns               +0.374 / +0.964    +0.358 / +0.957
hold, fast corner, functional / shift        0 ns               +0.099 / +0.099    +0.099 / +0.099
results outputs, setup / hold                0 ns               +2.149 / +1.234    +2.145 / +1.236
records drained in real time                 96                 96                 96
busy / switch idle / update cycles           1,680 / 24 / 16    1,680 / 24 / 14    1,680 / 24 / 14
scan chains, spread and flush                5%                 0.1%, flush        3.2%, flush
static IR drop, VDD / VSS                    3%                 0.322 / 0.266%     0.369% VDD, 0.275% VSS
electromigration at 125 C, worst grid        100%               34%                worst 46% (Metal1 at cell pins), 10% grid vias, 6% pads
DRC, LVS, extra DRC rules                    0                  0, 0, 0            0, 0, 0
utilization, routed                          53%                53.9%              54.5%
standard cells at synthesis                  about 31,000       41,351             41,866
coverage, lines / branches                   90%                99.8 / 99.5%       99.8 / 99.5%
mutants, all / control                       85% / 70%          29/30, 20/20       29 of 30, 20 of 20
===========================================  =================  =================  =================

Figures recorded
~~~~~~~~~~~~~~~~

The ECO's configuration has a record of its own in ``runs/signoff.csv``
(rows ``ddc_chip_eco``), written by the run ``signoff_12`` of commit
``e47a129``, whose layout differs from the release's only in the clock
leaves of the new flip-flops. Against release 1.1's record the ECO moved, by
intent: the synthesized cells (41,391 to 41,866) and the timed and excepted
endpoints (47,289 to 47,667 and 25,754 to 25,970) by the new registers and
read path; the cell area (851,939 to 861,463 um2), the wire length (3.534 to
3.646 m) and the power (26.03 to 26.29 mW) by the added cells; the bench's
cycle count (208,648 to 210,475) by the new run; and the setup slack
(+0.374 to +0.270 ns in ``signoff_12``, +0.358 ns in the release) by the
new layout. The record check of
``release_make_12`` compared the release with those rows.

Open items
~~~~~~~~~~

* Setup slack is +0.358 ns against +0.374 ns in 1.1, from the
  capture's block number through the register file's commit check into the
  SPI port's read gate. The read data path, which the ECO rebuilt, is not
  the worst, and no read stage was needed.
* The tree's skew is 0.241 ns of the 0.25 ns goal. The new flag
  registers hang on existing leaves, whose delay grows with every load.
* The equivalence tool does not decide the ECO'd netlist against the patched
  RTL within 1,500 s (70 compare points of the read data). The sign-off
  command's equiv and rtl checks prove the ECO'd netlist, and the views'
  netlist is proved equal to it.
* The change list proves its cones with Yosys and ABC. The equivalence tool
  was not tried for that step.
* Global route of the ECO leaves 18 gcell edges over the adjusted capacity
  by 19 tracks, all with free tracks. Detailed routing is clean.
* The proof of mutant 29 assumes that equal cosine and sine values rotate
  the shared sample alike, and its bad input was shown failing by a directed
  simulation of the miter only.
* ``range_limits`` runs at 4 lanes only, and the exact cycles of the flag
  are checked by the register file bench and a lane assertion.
* The items of 1.1 not named as closed here stay open.

Notes
~~~~~

* The sign-off command's ``clock_skew_ns`` (0.773 ns) and the clock
  report's skew from the clock pin (about 0.81 ns) include the input pad's
  0.625 ns difference between its falling and rising delay, because the
  lockup latches and ``spi_miso`` are clocked by the falling edge. The goal
  is judged on the tree from the pad's core pin (plan, "Clock tree
  derivation").
* The ECO's new flip-flops stay on the free clock, the held ones with load
  multiplexers, so the tree gains no gate; about 26 of them could be gated.

Release 1.1
-----------

Release 1.1 is commit ``fcc0d19`` ("Release 1.1: register clock gating,
designed clock tree, new outline"), signed off by two runs on clean clones
of it (run record "Release 1.1 sign-off runs"):

* ``release_make_11``: ``make signoff`` rebuilt the chip from the RTL to the
  filled GDS, and the sign-off command ended with SIGNOFF PASS (29 checks,
  the record and goals checks included); the project's own checks, the
  clock skew check, the 14 read-back checks of the hand-off views and the
  hand-off reports passed.
* ``release_bar_11``: ``signoff run signoff/ddc_chip.toml --release`` ended
  with SIGNOFF PASS, with nothing open.

Both routed layouts were byte-identical to that of ``signoff_11``, whose
figures the tables below give. The commits after ``fcc0d19`` add run
records and correct documents only; no RTL, constraint, flow or
configuration file differs.

Release 1.1 draws less power at the same function, package, pads and
testbench. It clocks each register group that holds its value between loads
through its own gate, designs the clock tree, and sizes the outline again for
the gated RTL. The testbench, its cases and the locked limits are those of
release 1.0.

What changed
~~~~~~~~~~~~

* RTL: 66 more clock gates behind ``ddc_clock_gate``, 113 in all, each
  opened by its group's load strobe or its bus's valid, with ``scan_en`` on
  its test input. The gated groups were chosen from the power of 1.0 by unit,
  register group and clock branch (run record "Where the power of release
  1.0 goes"); groups whose load comes on most cycles, and groups of fewer
  than about 8 bits, keep their load multiplexers (specification, "Structure"
  and "Size").
* Clock tree: the three domain clock muxes stand at the root beside the
  ``core_clk`` pad, each gate stands at its sinks, the buffer distance
  (1,000 um), the cluster size and the trunk's layers come from the kit's
  buffer and wire figures (specification, "Clock tree derivation"), the tree
  is balanced by the project's own measure of skew after it is built, and
  again on the extracted wires of the routed layout ahead of the timing ECO
  (run records "Designed clock tree for release 1.1" and "Clock skew ECO on
  the routed tree").
* Outline: frozen again at 53% with the gated RTL, core 1,968.96 x
  1,455.30 um and die 2,700 x 2,190 um; the pad ring, the pad list, the
  hand-off views and the integration notes follow it.
* The timing ECO repairs setup to 0.3 ns.
* ``make power-breakdown`` and ``make clock-skew`` are new; ``make
  signoff`` runs the skew check after its other own checks.

Targets
~~~~~~~

The 1.1 column comes from the run ``signoff_11`` of commit ``c8da1b4``
(``make signoff SIGNOFF_ARGS=--record``), the 1.0 column from the run
``release_make`` of commit ``6d26c26``, and the 1.0 skew from the clock
report of the rebuilt 1.0 layout with the sign-off extraction (run
``power_breakdown``).

===========================================  =================  =================  =================
target                                       goal or limit      1.0                1.1
===========================================  =================  =================  =================
power at the workload, typical corner        38.0 mW            44.98 mW           26.03 mW
clock power at the workload                  9.0 mW             12.57 mW           6.98 mW
skew, slow corner, ``core_clk``              0.25 ns            0.254 ns           0.167 ns
skew, slow corner, ``scan_clk`` (shift)      0.25 ns            0.325 ns           0.168 ns
skew, slow corner, other clocks              0.25 ns            0.155-0.228 ns     0.056-0.116 ns
sign-off command                             SIGNOFF PASS       PASS, 29 checks    PASS, 29 checks
setup, slow corner, functional / shift       0 ns               +0.763 / +0.882    +0.374 / +0.964
hold, fast corner, functional / shift        0 ns               +0.096 / +0.072    +0.099 / +0.099
results outputs, setup / hold                0 ns               +1.978 / +1.220    +2.149 / +1.234
records drained in real time                 96                 96                 96
busy / switch idle / update cycles           1,680 / 24 / 16    1,680 / 24 / 14    1,680 / 24 / 14
scan chains, spread and flush                5%                 0.1%, flush        0.1%, flush
four-state reset                             none unknown       none               none
static IR drop, VDD / VSS                    3%                 0.511 / 0.502%     0.322 / 0.266%
electromigration at 125 C, worst grid        100%               36%                34%
DRC, LVS                                     0                  0, 0               0, 0
utilization, routed                          53%                53.3%              53.9%
die                                          5,940,000 um2      5,940,000 um2      5,913,000 um2
standard cells at synthesis                  about 31,000       42,453             41,351
===========================================  =================  =================  =================

Figures re-recorded by intent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff_11`` rewrote ``runs/signoff.csv`` where 1.1 moved a figure by
intent: power (44.98 to 26.03 mW) by the register gating and the tree; the
die and core areas (5,940,000 to 5,913,000 um2, 2,880,310 to 2,865,430 um2)
by the new outline; the synthesized cells (42,493 to 41,391), the timed and
excepted endpoints (46,905 to 47,289 and 25,594 to 25,754, the new gates'
enable pins) and the cell area (851,318 to 851,939 um2) by the gated RTL;
the setup slack (+0.763 to +0.374 ns) and the hold slack (+0.072 to +0.099
ns) by the balanced tree and the new layout; and the wire length (3.504 to
3.534 m).

Open items
~~~~~~~~~~

* Global route ends with 5 tracks over the adjusted capacity at first route,
  as in 1.0, and up to 12 during repair, all at the corners of the west SRAM
  column and with free tracks. Detailed routing is clean.
* Mutant 29 of the new draw survives the locked bench and is not proved
  equivalent (``tb/pending``, and ``tb/README.rst``, "Mutants").
* Lane 2's two SRAM clock pins arrive up to 0.019 ns past the bound that the
  clock tree gives them; their read paths are met.
* Setup slack is half of 1.0's, on the register file's read path into the
  SPI read register.
* The items of 1.0 below that are not named as closed here stay open.

Notes
~~~~~

* The skew goal is judged on the project's clock report (``make
  clock-skew``), which reads each clock pin's rising arrival at the slow
  corner. The sign-off command's own figure ``clock_skew_ns`` reads 0.766 ns
  on the same layout. It reads the falling-edge register ``spi_miso`` at
  2.805 ns, where the clock report reads that pin's rising arrival at
  2.302 ns. How the rest of the two figures' difference arises was not
  traced. The command's port skew check passes on every port.
* The window reader's word queue (1.29 mW at 1.0) stays ungated, because
  its enable needs the carry of a 25-bit adder, which would reach its gate
  late.
* The SRAM input hold at the fast corner is +0.099 ns on the FIFO's
  ``B_ADDR[2]``, against the 0.1 ns margin that the flow aims at for SRAM
  inputs (+0.096 ns in 1.0). Sign-off hold is met.

Release 1.0
-----------

Release commit
~~~~~~~~~~~~~~

Release 1.0 is commit ``6d26c26`` ("Release 1.0: release notes, README
with the release section, the floorplan picture and the figures of the
head's sign-off run"), signed off by the runs ``release_make`` and
``release_bar`` below. The commits after it add run records and correct
documents only; no RTL, constraint, flow or configuration file differs.

What it contains
~~~~~~~~~~~~~~~~

* The RTL of ``ddc_chip`` at four lanes, frozen at commit ``9d28a25``, with
  the specification (``doc/plan.rst``), the interface
  (``doc/interface.rst``) and the design review (``doc/design_review.rst``).
* The bit-exact reference model, its generated cases (``tests/cases``) and
  the self-checking testbench (``tb/``), with the proof that the one
  surviving mutant is equivalent (``tests/formal``).
* The constraints of the functional and shift modes (``constraints/``).
* The flow from synthesis through scan, the frozen outline, floorplan,
  power grid, placement, clock trees, global and detailed routing, the
  timing ECOs of both modes, and the GDS with pad ring, seal ring and fill
  (``flow/``, ``tools/``, the ``Makefile``).
* The hand-off views, built by ``make views`` from the signed-off layout
  and each read back: the GDS, a LEF abstract, the flat netlist with and
  without supplies, SPEF for each corner, the SDC of each mode, and a
  Liberty model for each corner.
* The hand-off reports, built by ``make reports``: flat timing of each mode
  and corner with every port against its budget, static IR drop of each
  rail with its map, and electromigration at 125 C.
* The pad list (``doc/pad_list.csv``), generated from the final layout by
  ``make pad-list`` and checked against it and against the integration
  notes by ``make check-pads``.
* The integration notes (``doc/integration.rst``): package leads and pads,
  supplies, clocks, power-up and reset, board timing of each interface,
  test mode and scan, the northeast keep-out, known limits, and the
  hand-off views and reports with their make targets.

Views, reports, netlists, parasitics and the GDS are built, never
committed.

Chip figures
~~~~~~~~~~~~

From the release run ``release_make``, whose figures equal those of
``signoff_head``:

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
die                                         2,700 x 2,200 um, 64 pads, seal ring, fill
core                                        1,968.96 x 1,462.86 um, L-shaped, notch
                                            656.64 x 487.62 um kept free
standard cells                              42,493 at synthesis, 51,999 placed
SRAMs                                       9 (4 window, 4 state, 1 FIFO)
core clock                                  137.5 MHz (7.2727 ns)
setup, slow corner                          +0.763 ns functional, +0.882 ns shift
hold, fast corner                           +0.096 ns functional, +0.072 ns shift
static IR drop                              0.511% VDD, 0.502% VSS
power at the workload, typical corner       44.98 mW
==========================================  ==========================================

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

The machine's ``signoff`` command is the sign-off; only its SIGNOFF PASS
signs the chip off. Both runs used one clean clone of ``6d26c26``, built
from nothing (run record "Release 1.0 sign-off runs"):

* ``release_make``: ``make signoff`` rebuilt every stage from the RTL to the
  filled GDS, ran the sign-off command, and then the project's own checks,
  the hand-off views and the hand-off reports, in 53 minutes. The routed
  layout was byte-identical to that of ``signoff_head``, and the record
  check passed against ``runs/signoff.csv``::

      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS ddc_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
      check: all 9 floorplan and scan checks passed
      signoff: scan-flush passed
      signoff: reset-x passed
      EM PASS: every segment and via is within its limit
      views: 14 read-back checks passed, views in build/views
      signoff: reports passed

* ``release_bar``: ``signoff run signoff/ddc_chip.toml --release`` on the
  same layout, under the release bars, with nothing open::

      SIGNOFF PASS ddc_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone that holds no copy of the
customer's lock; ``signoff lock`` in the working tree reads LOCK PASS, and
CI compares the lock on every change.

Before the release commit, ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of ``f0d0bda`` ended with SIGNOFF PASS (28 checks passed), every
own check, view and report passed, and it rewrote the record of the main
figures where the narrow via stacks had moved them by intent (run record
"Sign-off of the head").

Checks left out, and why
~~~~~~~~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules (``[decks] extra_rules = false``), which run on
  one core and which a release of this size leaves out. The main rules and
  the density rules run on the filled GDS.
* Antenna rules on nets into the bond pads and the output pads, whose LEFs
  carry no gate area. A stricter copy of the kit's antenna deck, which does
  not count a driver joined only by a higher metal as protection, was run
  outside the flow on the GDS of ``f0d0bda`` and found no marker. It is not
  part of ``make signoff``, because it takes about 20 minutes.
* Equivalence is proved with ``scan_en`` and ``test_mode`` at 0. The scan
  chains are checked by a flush of the routed netlist (``make scan-flush``),
  not by the sign-off command.
* Timing of test mode's capture cycles. Shift mode is timed at 40 ns.
* Electromigration at 125 C rests on limits derated by Black's equation
  (activation energy 0.9 eV, current exponent 2, factor 0.50), an estimate,
  because the kit gives no derating.
* Glitch power, since the activity comes from a simulation without cell
  delays, and the pads' own current in the IR analysis.
* The proof that mutant 22 is equivalent (about 15 minutes) is not part of
  CI or of ``make signoff``; it is run by ``make proof-spine-block``.
* The sign-off command's comparison of the RTL with the netlist rests 280
  of 22,351 compare points, in lane 0's carrier rotator, on 20,000 random
  cycles. The routed netlist is proved equal to the RTL in full by
  ``make equiv`` and by the views' netlist check.
* The sign-off command does not count 851 DRC markers inside the kit's pad
  cells, where a bond pad meets its I/O cell; they were not acted on.
* Crossings inside the two-port FIFO SRAM, whose ports take unrelated
  clocks, are the kit's; the FIFO's pointers cross in Gray code, which the
  bench exercises.

Mutants
~~~~~~~

The sign-off draw catches 29 of 30 mutants and 20 of 20 in control logic.
The one survivor, mutant 22, removes the reset of the spine's round-bus
register; ``tb/README.rst`` ("Mutants") argues, and ``make
proof-spine-block`` proves, that it is equivalent at every port and every
register that the specification names. The earlier control survivor,
mutant 92, is caught by the bench run ``first_round`` (run record "Mutant
survivors").

Open items
~~~~~~~~~~

The sign-off command lists nothing as pending. The project keeps these
open:

* Global route ends with 5 tracks over the adjusted capacity at first route
  and 8 after repair, at the corners of the west SRAM column, all with free
  tracks, down from 107. Detailed routing is clean. Three attempts are
  recorded (run record "Global-route overflow in the spine").
* The clock tree of ``core_clk`` is 14 to 18 levels deep with 0.505 ns of
  skew at the slow corner and 11.5 mW; a designed trunk was tried and not
  kept, since it was worse at global route and on setup (run record "Clock
  tree of the signed-off layout").
* The hand-off timing models are written in functional mode only, carry
  setup and hold arcs on ``smp_i[0]``, ``smp_i[2]``, ``smp_i[4]`` and
  ``smp_i[6]`` to the scan chains' first flip-flops that are false in that
  mode, leave out the bounds of ``rst_n`` and ``pps``, and have ideal input
  slews. The LEF abstract obstructs the bond pads' Metal5 (integration
  notes, "Hand-off views").
* The views' equivalence check was shown to fail on a bad netlist only as
  an undecided run (exit 2, out of its time budget), not as a proved
  difference (run record "Hand-off views").
* Lane 2's band is rounded down to whole rows, so its region is 80.5% full
  against 74 to 75% for the other lanes (design review, T2). It meets
  timing and routes; the next outline can round by share.
* The cell count is 42,493 against the first estimate of about 31,000; the
  specification's estimate is corrected to the measured figures by unit.
