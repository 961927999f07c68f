Project checks seen to fail
===========================

Each check that the project writes was run once on a deliberately bad input,
from a scratch copy in the build folder, and failed as it should. None of the
bad inputs is kept.

==========================  ===============================================  ==========================================
check                       bad input                                        result
==========================  ===============================================  ==========================================
flow, unmatched constraint  an SDC line on ``get_pins no_such_cell/Q``       ``1 constraints match nothing``, exit 1
flow, unconstrained end     the functional SDC without ``res_clk``           ``114 unconstrained endpoints``, exit 1
flow, supply                one SRAM's ``VDDARRAY!`` left unconnected        stopped at the supply check, exit 1
flow, macros                one SRAM moved onto another                      ``4 macro faults``, exit 1
floorplan and scan check    lane 1 window SRAM flipped to FN and one cell    two FAIL lines (notch, macros), exit 1
                            moved into the notch
equivalence                 one nand2 of lane 0 changed to a nor2            INCONCLUSIVE naming that gate, exit 2
model self-tests            PRN 1 and 2 taps swapped, early and late         the matching tests fail
                            swapped, the discriminator clamped to 127
case check                  one line of a generated case changed             ``--check`` exits 1
scan flush                  chain 2 cut at its middle flip-flop              chain 2 fails, 850 flip-flops on no
                            (``--cut 2``)                                    chain, exit 1
scan flush                  chain 2 stitched around its middle flip-flop     pattern after 1,699 cycles instead of
                            (``--skip 2``)                                   1,700, exit 1
four-state reset            ``res_valid`` without its reset, in the RTL      ``res_valid`` unknown in reset and after
                            and the netlist (``--drop-reset``)               the release, exit 1
electromigration            currents scaled by 3.34, a lowered or missing    each fails (173 and 154 items over,
                            limit, a garbled row, an empty table, a          or exit 2 naming the fault);
                            missing file (``make em-test``)                  ``make em-test`` passes only then
routed floorplan check      the routed design at the old outline             utilization 55.4% FAIL, exit 1
bench, ``scan_en`` check    a copy of the bench with ``scan_en`` high        ``registers`` run ends BENCH FAIL
pad list check              a copy of the integration notes with the rows    ``FAILED, 14 differences``, naming each
                            of leads 5 and 6 swapped (``PADS_DOC``)          field and lead, exit 1
clock skew check            release 1.0's clock report with the sign-off     core_clk 0.254 ns and scan_clk 0.325 ns
                            extraction, against 0.25 ns                      OVER, exit 1; no report read, exit 2
==========================  ===============================================  ==========================================

A wrong gate makes the equivalence job end without an answer at its budget
rather than with a counterexample, and the flow treats that as a failure.
