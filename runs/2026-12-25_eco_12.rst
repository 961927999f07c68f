Delay range flag as an ECO on release 1.1
=========================================

Release 1.2 adds the delay range flag of interface revision 2 to the routed
layout of release 1.1 without moving a 1.1 cell. The patch of the RTL
(``eco/rtl.patch``) is synthesized with the frozen settings, and the ECO
stage then works in two steps:

* ``flow/eco_patch.py`` compares every input bit of every register, latch,
  clock gate, SRAM and pad of the patched netlist with the same pin of the
  routed layout's own netlist, with ``scan_en`` and ``test_mode`` held at 0.
  A random simulation of 256 patterns separates the inputs that surely
  differ, and a SAT sweep of one miter proves the rest equal. For each
  input that differs it writes the patched cone as a change list, reusing
  any layout net that a second sweep proves to carry the same function, and
  removes the layout cells that the rewiring leaves without a load.
* ``flow/eco_function.tcl`` applies the list to the 1.1 database, places the
  new cells at the middle of the cells they connect to and legalizes them
  with every 1.1 cell locked, hangs their loads on the nearest buffer of a
  buffered net, clocks each new flip-flop from the nearest leaf of the
  ungated ``core_clk`` tree, stitches it into the chain after the nearest
  flip-flop of that tree, routes the touched nets incrementally and repairs
  timing with the 1.1 cells held. The shift-mode hold stage of 1.1 follows,
  then fill and the GDS.

Trials
------

Each trial ran ``make eco-layout`` on the rebuilt 1.1 layout, and from the
second on a sign-off run of the ECO's configuration.

=====  ===============================  ======================================
trial  what it showed                   fix
=====  ===============================  ======================================
1      The clock of lane 3's new flags  The search for leaves follows only
       was hung on a leaf of the        buffers and inverters, not the
       ``smp_clk`` tree, reached from   test-mode muxes.
       the ``core_clk`` pad through
       its test-mode mux; recovery
       slack -2.94 ns at the slow
       corner.
2      ``structure`` found two          New buffers are left out of the
       combinational loops: a new       search for the nearest buffer.
       gate had been hung on its own
       output's buffer tree.
2      ``equiv`` failed on 31           The change list is made against the
       registers (``read_hold[23:0]``,  layout's own netlist. The 1.1 repair
       ``irq_enable[4]``, lane 3's      had buffered some nets through an odd
       flags). The list had reused      count of inverters, so a 1.1 gate of
       nets of the 1.1 synthesis by     the same name drives the complement
       the names of their gates.        of the synthesized net.
2      ``design`` found the patched     The cycle checks move to a testbench
       bench reaching inside the chip   of the register file and to an
       (``range_timing``).              assertion in the lane.
3      ``frozen`` found one 1.1         The stage puts back a frozen cell
       flip-flop moved by one site      that the repair moves, legalizes the
       after hold repair.               new cells around it and stops if any
                                        frozen cell is left moved.
4      ``signoff_12``: SIGNOFF PASS,    The statuses that the repair's
       30 checks, figures recorded.     legalization holds are put back as
       The project's floorplan check    they were. The clock leaves take at
       found the SRAMs no longer        most two new flip-flops and six loads
       fixed, and the clock report a    each (trial ``leaf_spread``: 0.241
       tree skew of 0.250 ns, set by    ns). A choice of leaves by their
       four of lane 0's flags on one    arrival in the ECO session was tried
       leaf (2.513 ns).                 and gave 0.302 ns, since the session
                                        has no extraction yet.
=====  ===============================  ======================================

A first version of the change list also took the SRAMs' delay cells for
leaves and so rewired 942 input bits that had not changed. With the delay
cells as logic, the list rewires 187 input bits: the 162 of the 54 new
flip-flops, ``irq_pin``'s data input, which differs in simulation, and the
24 data inputs of ``read_hold``, which differ only for a read of 0x0015 and
so only the SAT sweep tells apart.

Result
------

On the release commit ``d3cefe2`` (run ``release_make_12``) the ECO added
998 cells (the change list's 646 and 352 repair buffers and hold cells),
removed 323, moved and resized none, and rerouted 2,845 nets, against the
goals of 1,100, 400, 0 and 3,000. Sign-off ended with SIGNOFF PASS (30
checks). Setup slack at the slow corner is +0.358 ns (1.1: +0.374 ns), hold
at the fast corner +0.099 ns, power 26.32 mW (1.1: 26.03 mW), and the clock
tree's skew 0.241 ns. The chains hold 1,651, 1,704, 1,650 and 1,650
flip-flops and all four flush.

==========================  ============  ==============
figure                      release 1.1   release 1.2
==========================  ============  ==============
setup slack, slow, func     +0.374 ns     +0.358 ns
hold slack, fast            +0.099 ns     +0.099 ns
power at the workload       26.03 mW      26.32 mW
clock power                 6.98 mW       7.08 mW
tree skew, ``core_clk``     0.188 ns      0.241 ns
standard cells, synthesis   41,351        41,866
placed cells                52,190        52,792
==========================  ============  ==============

Not checked: the equivalence tool's proof of the ECO'd netlist against the
patched RTL, which it left undecided after 1,500 s; the sign-off command's
equivalence checks stand for it.
