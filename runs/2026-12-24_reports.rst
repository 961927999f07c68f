Hand-off reports of commit c89c6d7
==================================

``make reports`` ran at commit ``1712d62`` of the reports branch against the
full sign-off run of commit ``c89c6d7`` (its output folder
``build/signoff/ddc_chip``). The DEF was the copy of that
commit's routed layout in this branch's build, which is byte-identical to
the file that the run read. The target wrote all eight reports in 137 s with
two jobs of two threads, and exited 0. Each report begins with::

    layout       build/ddc_chip/final.def
                 sha256 86e20e11513415be258756024fa5291445aa74ecfebf8aeab3bc63d5a7c19f3c, the DEF that the sign-off run read
    sign-off run build/signoff/ddc_chip, verdict FAIL, outside any checkout, commit not recorded

The main build's ``final.def`` was rewritten by an ECO at 10:22, after the
run had read it. Given that file, the target stopped at once with
``NOT the DEF that the sign-off run read``, exit 1.

===============================  =========  =========  ===========
report                           setup ns   hold ns    failing ends
===============================  =========  =========  ===========
func, slow_1p08V_125C            +0.345     +0.273     0
func, typ_1p20V_25C              +2.965     +0.169     0
func, fast_1p32V_m40C            +4.277     +0.104     0
shift, slow_1p08V_125C           +1.453     +0.273     0
shift, typ_1p20V_25C             +4.632     +0.169     0
shift, fast_1p32V_m40C           +6.277     +0.104     0
===============================  =========  =========  ===========

Every slack agrees with the sign-off run's own figure to the picosecond.
Port lines from the functional slow and fast reports::

    res_data[5]  output res_clk rise   output       8.0000     2.130   output      -2.0000     6.322  from u_results.res_data[5]$_DFFE_PN0P_/Q
    spi_miso     output spi_sclk rise  output      15.0000    27.314   output       0.0000    56.209  from u_spi.spi_miso$_DFF_NN0_/Q
    res_data[4]  output res_clk rise   output       8.0000     7.766   output      -2.0000     1.223  from u_results.res_data[4]$_DFFE_PN0P_/Q

The IR report and the drop maps::

    rail     pins  worst mV  worst %  average mV  margin mV status  worst at
    VDD    117781     4.364    0.364       3.551     31.636 PASS    FILLER_116_2233 (1437.60, 808.92)
    VSS    117772     4.546    0.379       3.626     31.454 PASS    FILLER_242_1707 (1185.12, 1281.42)

The electromigration report at 125 C ends with ``EM PASS``. Its figures are
in the run record "Electromigration at 125 C".

The sign-off run itself ended ``SIGNOFF FAIL`` on its ``record`` check
alone: the functional setup slack of 0.345 ns at the slow corner is more
than 0.145 ns below the 0.551 ns recorded for commit ``49d4cf0``. The
reports show the same slack, with no failing end.
