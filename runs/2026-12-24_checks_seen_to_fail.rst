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
==========================  ===============================================  ==========================================

A wrong gate makes the equivalence job end without an answer at its budget
rather than with a counterexample, and the flow treats that as a failure.
