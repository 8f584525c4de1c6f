Run 9: the first routed block and its GDS
=========================================

Run 9 is the first run of talca_wfs from synthesis to GDS. The die is 169.344 um wide
(98 abutment steps of 1.728 um) and 130.950 um high, and every memory has its M4 pins
on track. Detailed routing ended with no violation after 59 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:16:14, elapsed time = 00:59:12, memory = 14074.96 (MB), peak = 16411.80 (MB)

=========================  ===========  ============  ==============  ===========
figure                     placement    clock tree    global route    final
=========================  ===========  ============  ==============  ===========
setup WNS at SS (ps)       +13.3        +4.2          +0.1            +0.7
hold WNS at FF (ps)        0.0          +3.8          +8.0            +0.3
hold buffers added                      2,810
=========================  ===========  ============  ==============  ===========

The final column is the flow's own extraction (one RCX rule set for both corners),
after the ECO stage below.

ECO on the routed database
--------------------------

Extraction of the routed database found setup at -0.9 ps and hold at -1.8 ps (the
input coef_data[7] into its first flop). The first ECO repaired hold with buffers
and routed again after an incremental global route. The router then treated every
net as new and reported over a million violations in its first iteration, so that
run was stopped. The ECO stage now only swaps cells between the LVT and SLVT
flavours, which share footprint and pins, so that no wire moves:

- 88 cells on failing setup paths become SLVT,
- 7 SLVT cells on failing hold paths go back to LVT,
- 2 clock leaf buffers that clock the failing input flops become SLVT, so that the
  capture clock comes earlier.

Setup ends at +0.7 ps and hold at +0.3 ps.

Extraction spoiled the database
-------------------------------

The first sign-off run of this layout failed routing (15,724 minimum-area markers on
M2, thousands of corner-spacing markers), drc (13,599 of V1.M2.EN.2) and lvs (four M2
wires missing from the GDS). ``drt::check_drc`` on one strip of the die gave 49
markers on the detailed-route and fill databases and 67,912 on the ECO database. The
ECO stage had run ``extract_parasitics`` in the session that wrote its database, and
extraction reorders the routed wires in place; the database written after it held
348,000 wire shapes against 332,000 before. Extraction now runs in a session of its
own (``flow/talca_wfs/extract.tcl``) that writes only the SPEF. The GDS stage also
adds to the top cell any part of a database wire that the stream-out left out
(``scripts/gds_wire_patch.py``); on the corrected database it found nothing to add.

What stayed open
----------------

The project's clock check on the final database with its SPEF measured clk_core at
277.8 to 377.0 ps from the clock edge at the pin, against 350 ps, with 99.2 ps of
skew against 80 ps. The latest sinks are the coefficient input flops behind the
coefficient clock gate. Sign-off's clocks and ir checks fail on the same run; see
the README and signoff/pending for the figures and causes.
