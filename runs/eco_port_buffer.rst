ECO: port buffer
================

The second whole sign-off failed one item:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fil_rsp_valid

The placement stage buffers every port, but timing repair after the clock
tree had restructured the logic behind ``fil_rsp_valid`` and hung an AO21
straight on the pin net. Rather than change the repair, we added an ECO stage
on the routed database (``flow/eco.tcl``): it puts a buffer of its own before
the logic loads of any input port, or after a non-buffer driver of any output
port, locks every other cell through legalization, reroutes the touched nets
and refills the rows.

========================== =============== ===============
Item                       Before the ECO  After the ECO
========================== =============== ===============
Ports buffered by the ECO  none            2 (``fil_rsp_valid``, ``scan_in[4]``)
electrical                 12 of 13        13 of 13
Router violations          0               0
Setup at SS (sign-off)     +80.6 ps        +60.4 ps
Hold at FF (sign-off)      +12.1 ps        +12.1 ps
Verdict                    SIGNOFF FAIL    SIGNOFF PASS
========================== =============== ===============

The worst setup path after the ECO runs from ``fil_rsp_valid`` through the
new buffer to the enable of the cache's response clock gate, with +60.4 ps.
