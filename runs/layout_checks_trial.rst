====================================
Sign-off checks on the placed design
====================================

The checks that need no routing were run on the placed DEF of commit
``d46476c`` (``build/pnr/4_place.def``), with a scratch copy of the
sign-off configuration whose ``files.def`` points at that DEF. It is a
trial ahead of routing, not a sign-off.

A first run asked for the allowed unread inputs, the grid's sources and
the crossing schemes::

    PASS  placement    3 of 3 items passed
    PASS  size         2 of 2 items passed
            note: the design has 70743 of the 210000 cells planned
    FAIL  structure    5 of 6 items passed
            fail unread_input: 26 unread inputs not listed
    FAIL  grid         5 of 7 items passed
            fail fed/VDD: has no block pin and no power.sources
    PASS  macros       11 of 11 items passed
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 594 crossings with no [[crossing]] entry
            fail unlisted/capture: 17046 crossings with no [[crossing]] entry

With the entries now in the configuration (commit ``ce29f67``), the same
DEF gives::

    PASS  structure    7 of 7 items passed
            note: unread inputs that are listed: 26
    PASS  grid         7 of 7 items passed
    PASS  crossings    12 of 12 items passed
            note: listed with a reason, and not verified: other/fabric_rst_n, static/test_rst_n

The 17,046 capture-mode crossings are the reset pins reaching every
register through the reset bypass; the test modes list them on their own.
The static entries (the test reset and the shift select into the SRAM
enables) rest on the interface's rule that they change only while the
functional clocks are stopped, which the scan shift simulation exercises.
