# Tarija-DDC

Tarija-DDC is a delay/Doppler compensator for GNSS reflectometry in IHP
SG13G2. It takes 2-bit I and Q samples from four RF front ends at 16.368 Msps,
tracks direct and reflected GPS L1 channels from delay and Doppler models
that the host loads over SPI, and streams early, prompt and late correlations
to the payload FPGA over an 8-bit results port. Each lane serves six
channels with a cubic Farrow interpolator, a carrier NCO and rotator, a C/A
code generator and the correlators, and a shared loop unit folds the
early-minus-late residual back into each channel's model. The core clock is
137.5 MHz, and each die is one flat level in a 64-pad frame with seal ring
and fill.

The project holds two dies. `ddc_chip` has four lanes (24 channels) and nine
SRAMs; its releases 1.1 to 1.4 are a layout and three changes on it (a delay
range flag, spare cells and revision bits, and an active-low `irq` in the
metal masks alone). `ddc_chip_l5`, from release 1.5, is the five-lane
derivative with 30 channels and eleven SRAMs in its own outline,
pin-compatible with the four-lane chip. Release 1.6 is a new layout of the
derivative that mends two faults of release 1.5 and meets the utilization
band with every placed cell counted.

![Floorplan of the five-lane derivative: the FIFO at the west column's north end, lanes 0 to 2 below it, lanes 3 and 4 in the east column below the empty notch, the spine and the south band, with cells shown and wires hidden](doc/ddc_chip_l5/floorplan.png)

The picture shows the derivative's routed layout of release 1.6 with its
wires hidden. The west column holds the FIFO at its north end against the
spine, over a 100 um channel of rows, and lanes 0 to 2 below it; lanes 3 and
4 fill the east column below the notch. `doc/ddc_chip_l5/` also holds the
layout with its wires, the clock tree and the spare islands, all drawn by
`make signoff`.

## Release 1.6

Release 1.6 mends two faults of release 1.5 in a patch on its sources
(`eco/1.6/`), and lays the derivative out again on the same stage scripts.

- The loop unit gives D = -128 for a dump with no early power and some late
  power, as the plan's "Loop unit" asks; release 1.5 gave -127, so the
  delay and code-rate corrections of such a dump were short by 1/128.
  The `loop_floor` run checks it at 3, 4 and 5 lanes.
- `FIFO_LEVEL` bits 24:16 return the larger of the largest-level register
  and the level now, so they never read below bits 8:0; release 1.5 read
  one word low in a fetch that met a record's write. The `fifo_level` run
  and the register file bench check it.
- The floorplan check counts every placed standard cell in utilization,
  the spare cells among them. Release 1.5's layout reads 55.7% with it,
  over the band. The derivative's placement now gives one tie to up to 16
  constant SRAM pins within 40 um, in place of a tie for each pin (290 ties for
  1,984), places each revision bit's ties so that no two revision nets
  cross, and buffers `test_mode`, which repair leaves out because the pin
  is constant in both modes. Its layout reads 54.88%.

The RTL of release 1.1 and the patches of releases 1.2 to 1.5 are
unchanged, and `ID` still reads 0x0DDC_0503. The interface now also gives
the delay rate's range, when a write over SPI takes effect, and the outcome
of the other places where requests meet that it left open. The run record
"Mends of release 1.6 on the five-lane derivative" gives the layout runs.

Release 1.6 is commit `f1777da`. A clean clone of it, beside a copy of
the locked files so that the lock check compares, rebuilt the derivative
from RTL to filled GDS (`final.def` SHA-256 beginning `a57631a9b22b4b3b`,
the same as the flow's own build) in `make signoff` (run
`release_make_16b`). Every project check passed: the floorplan and scan
check, scan flush, four-state reset, EM, clock skew, the 14 read-backs of
the hand-off views, the reports, the spare map, the pad check, the revision
trial and the pictures. The sign-off command passed 28 checks and ended
with SIGNOFF FAIL on LVS alone, because the run was started with `HOME`
unset, and Magic, which the LVS check runs, crashes without `HOME` before
it reads the layout. The sign-off command then ran again on the same
clone and layout with `HOME` set (`signoff run signoff/ddc_chip_l5.toml
--record`, run `release_signoff_16c`, 33 minutes at eight jobs) and ended
with SIGNOFF PASS: 29 checks passed, LVS among them, goals 7 of 7, and
every figure equal to `release_make_16b`'s but the bench's run time; it
wrote the record in `runs/signoff.csv`. The derivative of release 1.6 is
signed off by these two runs together, not by one `make signoff` alone
(run record "Release 1.6 sign-off runs").

| target | specification or goal | 1.5 (`signoff_15`, `d7da12e`) | 1.6 (`release_make_16b`, `f1777da`) | status |
|---|---|---|---|---|
| sign-off command, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS, 29 checks, goals 7 of 7 | SIGNOFF PASS, 29 checks, goals 7 of 7 (`release_signoff_16c`); 28 passed and LVS stopped by the crash in `release_make_16b` | met |
| loop discriminator with E = 0 and L > 0 | -128 (plan, "Loop unit") | -127 | -128 (`loop_floor` at 3, 4 and 5 lanes) | met |
| `FIFO_LEVEL` bits 24:16 against bits 8:0 | never below | one word below in reads that met a record's write | never below (`fifo_level`, `regs_range` at 3, 4 and 5 lanes) | met |
| channels, `ID` | 30, 0x0DDC_0503 | 30, 0x0DDC_0503 | 30, 0x0DDC_0503 | met |
| real-time drain, records in 40,000 core cycles | 120 or more | 120 | 120 | met |
| busy, switch idle and update cycles | 1,680, 24, 16 or fewer | 1,680, 24, 14 | 1,680, 24, 14 | met |
| standard cells at synthesis | about 38,000 (size check: 76,000) | 50,284 | 50,298 | reported |
| die (outline goal) | 6,750,000 um2 | 2,700 x 2,500 um | 2,700 x 2,500 um | met |
| utilization of every placed cell over the L less SRAMs, halos and notch (`make check-final`) | 53% +- 2 | 55.7% (54.3% without the spares) | 54.88% (53.52% without the 2,025 spare cells) | met |
| core clock, setup at the slow corner with OCV | 7.2727 ns, 220 ps uncertainty | +0.312 ns (shift +0.847 ns) | +0.315 ns (shift +1.366 ns) | met |
| hold at slow and fast corners | 0 or better | +0.058 ns | +0.065 ns (shift, fast corner); functional +0.097 ns | met |
| results outputs into 10 pF | valid within 12 ns, held 2 ns | setup +1.855 ns, hold +1.079 ns | setup +1.768 ns, hold +1.238 ns | met |
| power at the workload, typical corner | 47.5 mW | 33.38 mW | 32.94 mW | met |
| clock power at the workload | 11.25 mW | 9.90 mW | 9.44 mW | met |
| static IR drop per rail | 3% | 0.433% | 0.458% | met |
| DC electromigration at 125 C (estimate) | within limits | worst 45% Metal1 at cell pins | worst 43% Metal1 at cell pins, grid 31% | met |
| clock tree skew, slow corner (`make clock-skew`) | 0.25 ns | `core_clk` 0.224, `scan_clk` 0.224 ns | `core_clk` 0.217, `scan_clk` 0.217, others 0.085 to 0.168 ns | met |
| router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 (`release_signoff_16c`) | met |
| scan: four chains within 5%, flushed | 5% | 1,990/1,989/1,990/1,989 | 1,990/1,989/1,990/1,989, all four flush | met |
| four-state reset, no control output unknown | none unknown | none | none | met |
| spares: distance from every cell to every type (`make spare-map`) | 150 um or less, about 2% of the placed cells | 140.0 um, 2.3% in gates, 3.1% with ties | 140.0 um, 1,485 gates and 540 ties, 2.3% in gates, 3.2% with ties | met; 2% not met |
| revision bit change (`make revision-trial`) | Metal1, Via1 and Metal2 alone | every bit | every bit, before and after | met |
| equivalence | proved | placed and routed netlists | synthesized and routed netlists to the RTL (sign-off), placed and routed netlists (`make equiv`) | met |
| hand-off views read back | 14 checks | 14 passed | 14 passed | met |
| coverage | 90% lines and branches | 99.8% / 99.5% | 100% / 99.8% | met |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 (survivor 29, proved equivalent) | met |

## Earlier releases

| release | commit | content | verdict |
|---|---|---|---|
| 1.5 | `90763e0` | five-lane derivative `ddc_chip_l5` | SIGNOFF PASS (`release_make_15`, `release_bar_15`); utilization 55.7% with the spares, over the band |
| 1.4 | `0ed8d28` | active-low `irq`, silicon revision 3, in the metal masks alone | SIGNOFF OPEN on the frozen check's count of one added cell, a fault of the check (`release_make_14`) |
| 1.3 | `1aaee7a` | spare cells and revision bits on release 1.2's layout | SIGNOFF PASS (`release_make_13`, `release_bar_13`) |
| 1.2 | `d3cefe2` | delay range flag, an ECO on release 1.1's layout | SIGNOFF PASS (`release_make_12`, `release_bar_12`) |
| 1.1 | `fcc0d19` | clock gating by register group, the designed clock tree | SIGNOFF PASS (`release_make_11`, `release_bar_11`) |
| 1.0 | `6d26c26` | first release of the four-lane chip | SIGNOFF PASS (`release_make`, `release_bar`) |

The release notes (`doc/release.rst`) give each release's contents, runs,
targets and open items. Counted with every placed cell, the four-lane
layouts of releases 1.3 and 1.4 fill 55.8% of their free area, over the
band; their floorplan check counted the spares apart (54.6%).

The ECO, spare and metal-only stages of releases 1.2 to 1.4, their patches'
layout scripts, the four-lane flow's CI steps and `make signoff-14`,
`signoff-13`, `signoff-12` and `signoff-11` stay in the tree but are outside
`make signoff` and CI. They run as recorded at commit `cd24f5e`, where
`make signoff-14` rebuilt release 1.4 byte-identical (run
`release_make_14b`); at later commits the floorplan check that counts every
cell fails the four-lane layouts of releases 1.3 and 1.4.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, with the five-lane derivative's
function, floorplan, outline and spares), the interface
(`doc/interface.rst`), the review tables (`doc/design_review.rst`), the
integration notes (`doc/integration.rst`) with the derivative's pad table and
spare islands (`doc/ddc_chip_l5.rst`), the reference model and its generated
cases, the frozen RTL of 1.1 with the patches of 1.2 to 1.6, the testbench
with the patched runs, constraints by mode, the derivative's flow from
synthesis to the filled GDS, and its sign-off.

Open from release 1.6:

- Utilization lies 0.12 points under the band's top, 54.88% against 55%,
  and the spares with their ties take 1.36 points of it, so a later change
  that adds cells has little room.
- `fifo_level` is outside the sign-off list, which the command caps at
  twelve runs, and runs on no netlist. At the pins the restart of the
  largest level from the fetched level shows only when the level changes
  in the cycle after a fetch, so the register file bench alone checks it
  cycle by cycle.
- No case has a dump with late power zero, so D limited to 127 is checked
  by the model's self-tests alone.
- `ID` reads 0x0DDC_0503 on releases 1.5 and 1.6 alike, so software cannot
  tell the mended die from `ID`.
- Release 1.4's frozen check still counts one added cell (`tb/pending`);
  the check was run again on release 1.4's layout rebuilt at commit
  `cd24f5e` with the sign-off command of this machine (run
  `retry_frozen_14`) and read 1 again.

Open from release 1.5 (design review, "Review of the five-lane derivative";
run record "Bench of the five-lane derivative"):

- The spares take 2.3% of the derivative's placed cells in gates and 3.2% with
  their ties (release 1.6), against the architecture's
  expectation of about 2%. The 150 um bound to every type, in the spare
  map's Manhattan measure, sets the count; a cover at 2% reaches only about
  180 um.
- The outline goal (`die_area_um2` at 6,750,000) stands in the derivative's
  own configuration until it joins the locked limits.
- Survivor 29 of the derivative's draw is proved equivalent with the
  four-lane miter's lane count, which sets only the stagger, 0 for lane 0;
  the proof's bad input fails in a directed trace only.
- The bench's clear of an `IRQ_STATUS` bit in the cycle of its event covers
  bits 0, 3 and 4 in the register file bench and bit 3 at chip level; bits
  1 and 2 cannot meet a clear. The fast pair that catches mutant 96 runs at
  four and five lanes only, `disabled_load` has no five-lane case, and
  `first_round`, `lanes5` and `fifo_level` run in `make l5-test` but not in
  the sign-off list, which the command caps at twelve runs.

The open items of releases 1.1 to 1.4 are listed in the release notes.
Noted and not acted on: the kit's recommended pad rules Pad.kR and Pad.d1R
mark the pad ring outside sign-off (run record "Extra DRC rules on the 1.1
layout").

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, layout,
simulation and equivalence), OpenROAD, KLayout, Verilator, Python 3 and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` signs the chip off. The IHP SG13G2 kit is read from
`$PDK_ROOT`, and the OpenROAD flow's IHP platform from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make l5-test` | the test command: model self-tests, the case check and the derivative's bench at 4, 3 and 5 lanes (`OPT_FAST=-O0` builds it quickly) |
| `make l5-sources` | the derivative's RTL and bench in `build/l5/src`: release 1.1's with the patches of `eco/` to `eco/1.6/` |
| `make signoff` | the derivative from RTL to filled GDS from a clean checkout, the sign-off command on it, then the floorplan and scan check, scan flush, four-state reset, electromigration, clock skew, hand-off views, reports, spare map, pad check, revision trial and pictures |
| `make BLOCK=ddc_chip_l5 place` (`eco`, `gds`, any stage) | the derivative's stages, with its settings, outline and hook in `flow/ddc_chip_l5/` |
| `make BLOCK=ddc_chip_l5 check-floorplan`, `check-final` | floorplan and scan targets on the placed and the routed design |
| `make BLOCK=ddc_chip_l5 equiv` | proves a layout netlist equal to the RTL (`EQUIV_NETLIST`, default the placed one) |
| `make BLOCK=ddc_chip_l5 outline-fit-test` | the outline step on the four-lane arrangement at five lanes, whose fit check must fail |
| `make BLOCK=ddc_chip_l5 revision-trial`, `revision-trial-test` | a change of every revision bit on a copy of the routed layout, held to Metal1, Via1 and Metal2, and the same without Metal2, which must fail |
| `make BLOCK=ddc_chip_l5 bus-timing` | slow-corner timing of every dump, update and window bus stage of each lane on a sign-off run's extraction |
| `make proof-visit-start-l5` | the proof of mutant 29 on the derivative's sources |
| `make spare-test` | the spare map's bad inputs on a small layout written at test time |
| `make test` | release 1.1's bench on release 1.1's RTL at 4, 3 and 5 lanes |

`make signoff` runs the checks of `make scan-flush`, `make reset-x`,
`make em`, `make clock-skew`, `make views`, `make reports`, `make
spare-map`, `make check-pads` and `make pictures` on the derivative's
layout, with the variables that it sets itself. `make views` builds the
hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and reads each back
(integration notes, "Hand-off views").

Continuous integration runs `.ci/run` on every landing. It runs `make
l5-test` and the sign-off command's lock, design, bench, coverage and
mutants checks on the derivative's sources beside the flow, and on the
flow's side the outline's fit check on its bad input, the flow through
placement with the early sign-off and the floorplan check, then the clock
tree, routing and timing ECO, the equivalence of the routed netlist, the
routed floorplan check, the pad check, the scan flush, the four-state reset,
the spare map against the committed islands table with the spare map's bad
inputs, and the revision trial with its bad input. A clean run of commit `ab796fc`, whose flow and checks are those of the
release, took 646 s at eight threads with `HOME` unset beside a sign-off
run (run `ci_16b`). CI leaves out the
rest of the sign-off (gate-level simulation, timing, power, the layout
checks, DRC and LVS), the GDS, the clock skew check, the hand-off views and
the reports, which `make signoff` runs.
