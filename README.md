# Tarija-DDC

Tarija-DDC is a delay/Doppler compensator for GNSS reflectometry in IHP
SG13G2. It takes 2-bit I and Q samples from four RF front ends at 16.368 Msps,
tracks 24 direct and reflected GPS L1 channels from delay and Doppler models
that the host loads over SPI, and streams early, prompt and late correlations
to the payload FPGA over an 8-bit results port. Four lanes of six channels
each hold a cubic Farrow interpolator, a carrier NCO and rotator, a C/A code
generator and the correlators, and a shared loop unit folds the
early-minus-late residual back into each channel's model. The core clock is
137.5 MHz, and the chip is one flat level, `ddc_chip`, with nine SRAMs in a
64-pad frame with seal ring and fill.

![Floorplan of the routed chip: pad ring, SRAMs by lane, the spine, the empty northeast notch and the south band, with cells shown and wires hidden](doc/floorplan.png)

The picture shows the floorplan of the routed chip with its wires hidden
(`make floorplan-picture`); `doc/layout.png` shows the same chip with its
wires (`make picture`). Both are drawn from the layout of release 1.0, which
the flow rebuilds byte-identical from a clean checkout. The RTL is frozen at commit `9d28a25`, and the specification
(`doc/plan.rst`) gives the outline frozen with it.

## Release 1.0

Release 1.0 is commit `6d26c26`, and it is signed off: on a clean clone of
that commit, `make signoff` rebuilt the chip from the RTL to the filled GDS,
the sign-off command ended with SIGNOFF PASS (29 checks, the record check
included), and the project's own checks, the 14 read-back checks of the
hand-off views and the hand-off reports passed (run `release_make`); then
`signoff run signoff/ddc_chip.toml --release` ended with SIGNOFF PASS with
nothing open (run `release_bar`). The release notes (`doc/release.rst`)
give its contents, the verdict lines, the checks left out and every open
item. The hand-off views and reports are built by `make views` and
`make reports` and never committed; the integration notes
(`doc/integration.rst`) describe them, the pads, the board timing, the
power-up and reset sequence and test mode.

## Targets and results

Unless its row names another run, every figure below comes from the
release run `release_make` of commit `6d26c26` (run record "Release 1.0
sign-off runs" in `runs/`), whose figures equal those of the run
`signoff_head` of commit `f0d0bda`. The run table is `runs/runs.csv`.
`runs/signoff.csv` holds the main figures as `signoff_head` recorded them
with `--record`, and the release runs were held to it.

| target | specification | measured | status |
|---|---|---|---|
| sign-off command, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, and under the release bars (run `release_bar`) | met |
| core clock, setup at the slow corner with OCV | 7.2727 ns, 220 ps uncertainty | +0.763 ns (shift mode +0.882 ns at 40 ns) | met |
| hold at slow and fast corners | 0 or better, 50 ps uncertainty | +0.096 ns functional, +0.072 ns shift, at the fast corner | met |
| results outputs into 10 pF | valid within 12 ns, held 2 ns | output setup +1.978 ns (slow corner), output hold +1.220 ns (fast corner) | met |
| real-time drain, records in 40,000 core cycles | 96 or more | 96 | met |
| busy span of a round | 1,680 cycles or less | 1,680 | met |
| idle at a channel switch | 24 cycles or less | 24 | met |
| dump-to-update latency | 16 cycles or less | 14 | met |
| standard cells | first estimate about 31,000, corrected to 42,453 at synthesis (specification, Size; run `cell_count` of `3113855`) | 42,453 at synthesis (42,493 with the 40 signal pads, as sign-off counts), 51,999 placed with tree, repair and fillers | met |
| utilization over the area left by SRAMs, halos and notch | 53% | 53.3% routed | met |
| L-shaped core with the northeast third empty, outline frozen with the RTL | notch free of cells, wires, straps; die at most 5,940,000 um2 | core 1,968.96 x 1,462.86 um, notch 656.64 x 487.62 um, die 2,700 x 2,200 um, each equal to the frozen figures (floorplan check) | met |
| signals on Metal1 to Metal5, grid on TopMetal1 and 2 | as stated | as stated (floorplan check, sign-off routing) | met |
| static IR drop per rail | 3% | 0.511% VDD, 0.502% VSS | met |
| DC electromigration, grid, pad connections and cell pins | within the LEF's limits scaled to 125 C (an estimate, factor 0.50) | worst 36% grid (VSS Metal1 rail), vias 15%, pad connections 10%, cell pin metal 52% | met |
| router violations, DRC, LVS | none | 0, 0, 0 | met |
| global route | no overflow | 5 tracks over the adjusted capacity at first route, 8 after repair, all with free tracks (107 before; run `grt_overflow` of `66fbb19`) | open |
| flow timer against sign-off | within 50 ps or 2% of the period | within 48 ps (run `timer_correlation` of `2bee008`, on the layout of `c89c6d7`) | met |
| scan: four chains balanced within 5% | 5% | 1,649/1,648/1,648/1,648, all four flush | met |
| four-state reset, no control output unknown | none unknown | none, on the RTL and the routed netlist | met |
| equivalence of the routed netlist to the RTL | proved | proved (sign-off, `make equiv`, and the views' netlist) | met |
| hand-off views read back | 14 checks | 14 passed; SPEF timing equal to sign-off's, models within 16.5 ps of flat port timing | met |
| coverage | 90% lines and branches | 99.8% lines, 99.5% branches | met |
| mutants | 85% of 30, 70% of 20 control | 29 of 30 (the survivor proved equivalent), 20 of 20 | met |
| power at the workload | about 60 mW (plan's estimate) | 44.98 mW at the typical corner, clock 12.57 mW | reported |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table with results and the review of the widened spine
(`doc/design_review.rst`), the integration notes with the pad list, the
board timing, reset, clocks, test mode and the hand-off views and reports
(`doc/integration.rst`), the bit-exact reference model and its generated
cases, the RTL at four lanes, frozen, the self-checking testbench with the
mutant survivors answered, constraints by mode, and the flow from synthesis
through scan, floorplan, power grid, placement, clock trees, routing, the
timing ECOs of both modes and the GDS with seal ring and fill, on an outline
frozen with the RTL. The flow's timer agrees with sign-off's within 48 ps.

Open:

- Global route ends with 5 tracks over the adjusted capacity (8 after
  repair) at the corners of the west SRAM column, down from 107, after
  three attempts; detailed routing is clean (run record "Global-route
  overflow in the spine").
- The clock tree is 14 to 18 buffer levels deep, with 0.505 ns of skew on
  `core_clk` at the slow corner; a designed trunk was tried and not kept
  (run record "Clock tree of the signed-off layout", run `clock_tree` of
  `c89c6d7`).
- The electromigration limits at 125 C are an estimate by Black's
  equation, since the kit gives no derating.
- The timing models of the hand-off views are written in functional mode
  only, and carry arcs on the scan inputs that are false in that mode
  (integration notes, "Hand-off views").
- Lane 2's band is rounded down to whole rows and its region is fuller than
  the others (design review, T2), left for a next outline.

Noted and not acted on: the kit's extra DRC rules are left out, as a release
of this size does; a stricter copy of the kit's antenna deck, run outside
the flow on the GDS of `f0d0bda` (the release's layout), found no marker; the south band and the
area between the FIFO and lane 3 are lightly used.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, layout,
simulation and equivalence), OpenROAD, KLayout, Verilator, Python 3 and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` signs the chip off. The IHP SG13G2 kit is read from
`$PDK_ROOT`, and the OpenROAD flow's IHP platform from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | model self-tests, the bench runs and the runs at LANES = 3 and 5 |
| `make place` | synthesis, outline, floorplan, power grid and placement with scan |
| `make eco` | clock tree, global route, detailed route and the timing ECOs of both modes |
| `make gds` | GDS with seal ring and fill |
| `make equiv` | proves a layout netlist equal to the RTL (`EQUIV_NETLIST`, default the placed one) |
| `make check-floorplan`, `make check-final` | floorplan and scan targets on the placed and the routed design |
| `make scan-flush`, `make reset-x` | scan flush and four-state reset simulation of the routed netlist |
| `make em` | DC electromigration of the supply grid at 125 C from the sign-off run's IR results |
| `make views` | hand-off views from the signed-off layout into `build/views`, each read back (integration notes, "Hand-off views") |
| `make reports` | flat timing of each mode and corner, IR drop with maps and electromigration, into `build/reports` |
| `make check-pads`, `make pad-list` | checks the pad list against the routed layout and the integration notes, or writes it (`doc/pad_list.csv`) |
| `make picture`, `make floorplan-picture` | the layout pictures `doc/layout.png` and `doc/floorplan.png` |
| `make correlate` | the flow's timer on a routed database against a sign-off run |
| `make clock-report`, `make clock-report-signoff` | the clock tree by clock and branch: levels, buffers, insertion delay, skew and power |
| `make proof-spine-block` | the proof that mutant 22 is equivalent (about 15 minutes on one thread) |
| `make early` | early sign-off of the constraints on the placed design |
| `make signoff` | every stage from a clean checkout to the GDS, the sign-off command, then the checks above |

`make test` is the test command. Continuous integration runs `.ci/run`:
the sign-off function checks, the flow to the routed design, equivalence of
the routed netlist, the floorplan checks, the pad list check, the scan flush
and the four-state reset check, and `make test`. It takes about ten minutes
at eight threads. `make signoff` runs outside it and takes about an hour at
eight threads and four sign-off jobs, the views and reports included.
