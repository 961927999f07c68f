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
wires (`make picture`). Both are drawn from the layout of release 1.1. The
RTL of release 1.1 is frozen at commit `bdfd3d8`, and the specification
(`doc/plan.rst`) gives the outline frozen with it.

## Release 1.1

Release 1.1 recovers power at the same function, package and pads. Each
register group that holds its value between loads is clocked through its
own gate in place of its load multiplexers (113 clock gates against 47), the
clock tree is designed (the domain muxes at the root beside the `core_clk`
pad, each gate at its sinks, a balance by the project's own skew measure
after the tree and again on the extracted routed wires), and the outline is
sized again for the gated RTL. The power at the workload fell from 44.98 mW
to 26.03 mW and the clock power from 12.57 mW to 6.98 mW, and every clock's
skew is 0.168 ns or less.

Release 1.1 is commit `fcc0d19`, and it is signed off: on a clean clone of
that commit, `make signoff` ended with SIGNOFF PASS (29 checks, the record
and goals checks included) and every own check, the clock skew check, the
view read-backs and the reports passed (run `release_make_11`), and on a
second clean clone `signoff run signoff/ddc_chip.toml --release` ended with
SIGNOFF PASS with nothing open (run `release_bar_11`). Both layouts were
byte-identical to that of `signoff_11`. The release notes (`doc/release.rst`)
give the verdict lines, the checks left out and every open item.

Every 1.1 figure below comes from the run `signoff_11` of commit `c8da1b4`
(`make signoff SIGNOFF_ARGS=--record`, SIGNOFF PASS with 29 checks passed,
and every own check, view and report passed), unless its row names another
run. The 1.0 figures come from the run `release_make` of commit `6d26c26`.
The run table is `runs/runs.csv`, and `runs/signoff.csv` holds the main
figures as `signoff_11` recorded them.

| target | specification or goal | 1.0 (`release_make`, `6d26c26`) | 1.1 (`signoff_11`, `c8da1b4`) | status |
|---|---|---|---|---|
| power at the workload, typical corner | 38.0 mW or less (goal of 1.1) | 44.98 mW | 26.03 mW | met |
| clock power at the workload | 9.0 mW or less (goal of 1.1) | 12.57 mW | 6.98 mW | met |
| skew of every clock, slow corner, both modes (`make clock-skew`) | 0.25 ns or less (goal of 1.1) | `core_clk` 0.254, `scan_clk` 0.325, others 0.155 to 0.228 ns (run `power_breakdown`) | `core_clk` 0.167, `scan_clk` 0.168, `smp_clk` 0.071, `res_clk` 0.056, `spi_sclk` 0.116 ns | met |
| sign-off command, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | met |
| core clock, setup at the slow corner with OCV | 7.2727 ns, 220 ps uncertainty | +0.763 ns (shift +0.882 ns) | +0.374 ns (shift +0.964 ns) | met |
| hold at slow and fast corners | 0 or better, 50 ps uncertainty | +0.096 ns functional, +0.072 ns shift | +0.099 ns functional, +0.099 ns shift | met |
| results outputs into 10 pF | valid within 12 ns, held 2 ns | setup +1.978 ns, hold +1.220 ns | setup +2.149 ns, hold +1.234 ns | met |
| real-time drain, records in 40,000 core cycles | 96 or more | 96 | 96 | met |
| busy span of a round, idle at a switch, dump-to-update latency | 1,680 / 24 / 16 cycles or less | 1,680 / 24 / 14 | 1,680 / 24 / 14 | met |
| standard cells | first estimate about 31,000 (specification, Size) | 42,453 at synthesis | 41,351 at synthesis (41,391 with the signal pads, as sign-off counts) | reported |
| utilization over the area left by SRAMs, halos and notch | 53% | 53.3% routed | 53.9% routed | met |
| L-shaped core with the northeast third empty, outline frozen with the RTL | notch free; die at most 5,940,000 um2 | core 1,968.96 x 1,462.86 um, die 2,700 x 2,200 um | core 1,968.96 x 1,455.30 um, notch 656.64 x 487.62 um, die 2,700 x 2,190 um, each equal to the frozen figures | met |
| signals on Metal1 to Metal5, grid on TopMetal1 and 2 | as stated | as stated | as stated (floorplan check, sign-off routing) | met |
| static IR drop per rail | 3% | 0.511% VDD, 0.502% VSS | 0.322% VDD, 0.266% VSS | met |
| DC electromigration at 125 C (limits scaled by an estimate, factor 0.50) | within limits | worst 36% grid, 52% cell pins | worst 34% grid, 9% vias, 6% pads, 36% cell pins | met |
| router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 | met |
| global route | no overflow | 5 tracks at first route, 8 after repair | 5 tracks at first route, 12 during repair, none left for detailed routing | open |
| scan: four chains within 5%, flushed | 5% | 1,649/1,648/1,648/1,648 | 1,651/1,650/1,650/1,650, all four flush in 1,650 cycles | met |
| four-state reset, no control output unknown | none unknown | none | none, on the RTL and the routed netlist | met |
| equivalence of the routed netlist to the RTL | proved | proved | proved (sign-off, views' netlist) | met |
| hand-off views read back | 14 checks | 14 passed | 14 passed | met |
| coverage | 90% lines and branches | 99.8% / 99.5% | 99.8% / 99.5% | met |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20; survivor 29 open (tb/README.rst) | met |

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
power-up and reset sequence and test mode. A clean checkout of `6d26c26`
still rebuilds the release's routed layout byte-identical (run
`power_breakdown`).

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, with the register gating, the
clock tree derivation and the size table of 1.1), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
integration notes with the pad list, the board timing, reset, clocks, test
mode with each chain's shift length, and the hand-off views and reports
(`doc/integration.rst`), the bit-exact reference model and its generated
cases, the gated RTL at four lanes, frozen, the locked self-checking
testbench, constraints by mode, and the flow from synthesis through scan,
floorplan, power grid, placement, the designed clock tree, routing, the
clock balance and timing ECOs of both modes and the GDS with seal ring and
fill, on an outline frozen with the RTL. The power breakdown of 1.0 that
chose the gated groups is the run record "Where the power of release 1.0
goes".

Open:

- Global route ends with 5 tracks over the adjusted capacity at first route
  at the corners of the west SRAM column, as in 1.0, and up to 12 during
  repair, all with free tracks; detailed routing is clean (run record
  "Global-route overflow in the spine").
- Mutant 29 of the new draw (the lane sequencer's visit start with
  `has_next && next_enabled` tied high) survives the locked bench and is
  not proved equivalent; it stands in `tb/pending` (tb/README.rst,
  "Mutants").
- Two of the ten SRAM clock pins (lane 2's) arrive up to 0.019 ns later than
  the bound that the clock tree sets them, with their read paths still met
  (run record "Clock skew ECO on the routed tree").
- Setup slack is +0.374 ns against +0.763 ns in 1.0: the balanced tree gives
  the register file's read path into the SPI read register none of the
  skew that 1.0's tree had spent on it.
- The electromigration limits at 125 C are an estimate by Black's
  equation, since the kit gives no derating.
- The timing models of the hand-off views are written in functional mode
  only, and carry arcs on the scan inputs that are false in that mode
  (integration notes, "Hand-off views").
- Lane 2's band is rounded down to whole rows and its region is fuller than
  the others (design review, T2).

Noted and not acted on: the kit's extra DRC rules are left out, as a release
of this size does; the stricter copy of the kit's antenna deck was run on
the layout of 1.0 only; the south band and the area between the FIFO and
lane 3 are lightly used.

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
| `make clock-skew` | the clock report of the signed-off layout, failing where a clock's skew at the slow corner exceeds 0.25 ns |
| `make power-breakdown` | power by unit and register group from a sign-off run's per-instance power and activity |
| `make proof-spine-block` | the proof that mutant 22 of 1.0's draw is equivalent (about 25 minutes on one thread) |
| `make early` | early sign-off of the constraints on the placed design |
| `make signoff` | every stage from a clean checkout to the GDS, the sign-off command, then the checks above |

`make test` is the test command. Continuous integration runs `.ci/run`:
the sign-off function checks, the flow to the routed design, equivalence of
the routed netlist, the floorplan checks, the pad list check, the scan flush
and the four-state reset check, and `make test`. It takes about ten minutes
at eight threads. `make signoff` runs outside it and takes about an hour at
eight threads and four sign-off jobs, the views and reports included.
