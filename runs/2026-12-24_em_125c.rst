Electromigration at 125 C
=========================

The DC current limits in the technology LEF are those of the SG13G2 Process
Specification (section 2.15, Maximum Current Densities). Attachment A.v of
that document states that they hold for 11 years at 105 C, while the slow
corner is timed at 125 C. The earlier check compared the grid's currents
with these limits as they stand, and so allowed twice the current that an
estimate at the corner's temperature allows.

Derating
--------

The kit's documents were searched for a temperature derating of the DC
limits: the SG13G2 Process Specification (Rev. 1.2), the SG13G2 Layout Rules
(Rev. 0.4), the EM Simulation Overview for the IHP SG13G2 open PDK (which
covers electromagnetic field solvers, not electromigration), and the
documents of the standard-cell, IO and SRAM libraries. None gives one.
Attachment A.v names 20 years at 125 C only for another process, SG13RH,
which is not SG13G2.

The check therefore scales every limit by Black's equation, keeping the
lifetime, with an activation energy of 0.9 eV and a current exponent of 2.
Both are customary for aluminium metal, which the kit's back end uses
(section 1, General Information). An energy of 0.9 eV is near the top of the
range quoted for aluminium alloys and gives the smaller factor. At 125 C the
factor is 0.50, and the report marks it as an estimate. Current in
standard-cell pin metal is now judged with the grid and the pad
connections, where it was only listed before.

Result
------

``make em`` ran at 105 C and at 125 C (``EM_TEMPERATURE``) on the IR results
of the sign-off run of commit ``c89c6d7`` (VDD 42.9 mW in the solver's log),
with the check at commit ``1712d62``. Both runs passed. The 125 C run
printed::

    em: junction 125 C: every limit times 0.500, by Black's equation with Ea 0.9 eV and n 2 (an estimate; the kit gives no derating)
    VSS   Metal1      246194     0.375     0.5    75%      0   mA/um
            75.0%     0.097 mA over 0.26 um    at (2316.51, 827.52)-(2316.67, 827.82) (cell)
    VSS   u_pads.u_pad_vss_w0             202 Metal1         0.155     0.5    31%     0  0.068 mA, 0.44 um, (358.94, 412.02)-(367.20, 412.02)
    EM PASS: every segment and via is within its limit

====================================================  ===========  ===========
worst utilization of the limit                        105 C        125 C
====================================================  ===========  ===========
grid wire, VDD Metal1 rail at (343.94, 733.32)        28%          56%
grid wire, VSS Metal1 rail at (361.00, 729.54)        25%          51%
via, VDD TopVia1 array of 8 cuts at (416.68, 483.72)  4.6%         9.1%
pad connection, ``u_pad_vss_w0`` on a Metal1 rail     15%          31%
pad metal, VSS Metal4 at (310.10, 376.00)             5%           10%
cell pin metal, VSS Metal1 at (2316.51, 827.52)       37.5%        75.0%
cell pin metal, VDD Metal1 at (410.38, 559.77)        36.0%        72.0%
====================================================  ===========  ===========

No item is over its limit at either temperature. The cell pin figure is the
highest, and it is pessimistic: the IR solver joins the shapes of a pin at
one node, so some rail current is routed through a pin's legs.

``make em-test`` on the same results ended 9 of 9 bad-input cases as it
must. At 125 C currents scaled by 2 put 51 items over their limit, and the
same currents at 105 C put none over.

Not checked
-----------

- The derating factor is an estimate, not a rule of the kit.
- The currents are those of the sign-off workload at the typical corner, as
  the IR check solves it, not at the slow corner.
- IOVDD and IOVSS, which the IR check leaves out, and the pads' own current.
- The metal inside the SRAMs and pad cells, beyond their pin shapes.
- The spread of current over a via array, which is taken as even.
- AC and peak current in signal and clock nets.
