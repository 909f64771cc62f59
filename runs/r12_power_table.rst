r12: power table of release 1.1
===============================

``make route`` and then ``make power-table`` in the main checkout at commit
bd03fab, whose RTL, constraints and flow are those of release 1.1 (087c3ee). The
routed DEF is the one that release 1.1 signed off, rebuilt. The power check of the
sign-off command ran three times on it: over the whole workload run, and with its
activity window set to the table load and to the traffic phase, at times read off
the RTL's workload run by ``make power-phases``.

Figures
-------

::

    figures: power_mw=100.05
            note: activity is counted from 800.714 to 186621 ns of the run's 347671
    figures: power_mw=32.655
            note: activity is counted from 187184 to 347535 ns of the run's 347671
    figures: power_mw=200.16

The whole-run figure equals the recorded one of run r11 (100.05 mW, with
``workload_ns`` 347,670.714). By class the whole run has registers 44.07 mW,
clock network 19.66 mW, combinational cells 25.19 mW and SRAMs 11.12 mW. The
tables by class, clock level, unit and register group are in the plan, section
Power.

Reading
-------

The table load lasts 53% of the run and keeps 3,588 flops on free-running
``clk`` clocked with no data. The output FIFO alone costs 5.65 mW and is never
written. Every clocked register with no data change costs about 5.5 uW, and the
free-running buffers about 2.7 uW more for each sink. The lane and estimator
gates are open 90% of the traffic phase, while the lanes' tail and head samples
load in 5.6% of its cycles.

The windowed SRAM figures do not add up to the whole run (7.69 uJ over the two
windows against 3.87 uJ over the run), while the standard cells agree within 3%.
The traffic and idle figures therefore carry no target, and the SRAM part of the
traffic figure is not used.

Follow-up
---------

The free-running groups are gated first, then the traffic groups, as the plan's
section Power lists with the expected savings (about 18.5 mW and up to 10 mW,
against the 10.05 mW that the budget needs).
