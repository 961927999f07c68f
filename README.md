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

![Routed chip: pad ring, L-shaped core with the empty northeast notch, SRAM columns, spine and south band](doc/layout.png)

The picture shows the routed chip of the frozen RTL, built by the flow of
commit `49d4cf0`. The RTL is frozen at commit `9d28a25`, and the
specification (`doc/plan.rst`) gives the outline frozen with it. The chip
is signed off: `make signoff` on a clean checkout of `49d4cf0` rebuilt it to
the GDS and ended with SIGNOFF PASS, and the project's own checks passed.

## Targets and results

Every figure below comes from the full sign-off run `signoff_full` of
commit `49d4cf0` (`make signoff` on a clean checkout), unless its row names
another run. The run record is
`runs/2026-12-24_signoff_full.rst`, and the run table is `runs/runs.csv`.
`runs/signoff.csv` holds the run's main figures as the sign-off command
wrote them with `--record`, and later runs are held to it.

| target | specification | measured | status |
|---|---|---|---|
| sign-off command, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | met |
| core clock, setup at the slow corner with OCV | 7.2727 ns, 220 ps uncertainty | +0.551 ns (shift mode +0.924 ns at 40 ns) | met |
| hold at slow and fast corners | 0 or better, 50 ps uncertainty | +0.107 ns at the fast corner, both modes | met |
| results outputs into 10 pF | valid within 12 ns, held 2 ns | output setup +2.125 ns (slow corner), output hold +1.015 ns (fast corner) | met |
| real-time drain, records in 40,000 core cycles | 96 or more | 96 | met |
| busy span of a round | 1,680 cycles or less | 1,680 | met |
| idle at a channel switch | 24 cycles or less | 24 | met |
| dump-to-update latency | 16 cycles or less | 14 | met |
| standard cells | first estimate about 31,000, corrected to 42,453 at synthesis (specification, Size) | 42,453 at synthesis (42,493 with the 40 signal pads, as sign-off counts), 52,328 placed with tree, repair and fillers | met |
| utilization over the area left by SRAMs, halos and notch | 53% | 53.4% routed | met |
| L-shaped core with the northeast third empty | notch free of cells, wires, straps | core 1,968.96 x 1,462.86 um, notch 656.64 x 487.62 um, die 2,700 x 2,200 um | met |
| signals on Metal1 to Metal5, grid on TopMetal1 and 2 | as stated | as stated (floorplan check, sign-off routing) | met |
| static IR drop per rail | 3% | 0.375% VDD, 0.375% VSS | met |
| DC electromigration, grid, pad connections and cell pins | within the LEF's limits scaled to 125 C (an estimate, factor 0.50) | worst 56% grid (Metal1 rail), pad connections 31%, cell pin metal 75% (run `em_125c` on the sign-off run of `c89c6d7`) | met |
| router violations, DRC, LVS | none | 0, 0, 0 | met |
| scan: four chains balanced within 5% | 5% | 1,649/1,648/1,648/1,648, all four flush | met |
| four-state reset, no control output unknown | none unknown | none, on the RTL and the routed netlist | met |
| equivalence of the routed netlist to the RTL | proved | proved (sign-off and `make equiv`) | met |
| coverage | 90% lines and branches | 99.8% lines, 99.5% branches | met |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 (function run `function_f4` of commit `f7f58ed`, after the bench gained its slower SPI reads) | met |
| power at the workload | about 60 mW (plan's estimate) | 44.9 mW at the typical corner | reported |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table with results (`doc/design_review.rst`), the integration notes with the
pads by group and side and the board timing (`doc/integration.rst`), the
bit-exact reference model and its generated cases, the RTL at four lanes,
frozen, the self-checking testbench, constraints by mode, and the flow from
synthesis through scan, floorplan, power grid, placement, clock trees,
routing, the timing ECOs of both modes and the GDS with seal ring and fill.

Open:

- Two mutants survive; `tb/README.rst` explains both.
- The hand-off views (LEF, Liberty, SPEF, SDC) are not built yet.

Noted and not acted on: the kit's extra DRC rules are left out, as a release
of this size does; a stricter copy of the kit's antenna deck, run once outside
the flow on the signed-off GDS, found no marker; the south band and
the area between the FIFO and lane 3 are lightly used; and the flow's own
extraction reads the shift-mode output setup of `spi_miso` 3.2 ns worse than
sign-off does. The run record gives the details.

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
| `make early` | early sign-off of the constraints on the placed design |
| `make signoff` | every stage from a clean checkout to the GDS, the sign-off command, then the checks above |

`make test` is the test command. Continuous integration runs `.ci/run`:
the sign-off function checks, the flow to the routed design, equivalence of
the routed netlist, the floorplan checks, the scan flush and the four-state
reset check, and `make test`. It takes about ten minutes at eight threads.
`make signoff` runs outside it and takes about an hour at eight threads and four sign-off jobs.
