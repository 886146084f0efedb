.. ============================================================================
.. bank_route_0.rst   First detailed route of the bank
.. ============================================================================

=========================================
Run bank_route_0: first detailed route
=========================================

1 Run
=====

The bank of run bank_cts_1 was routed globally without overflow and then in
detail on M2 to M6. At global route it met setup by 20.3 ps at SS and hold
by 11.1 ps at FF.

2 Failure
=========

Detailed routing stopped after 20 rounds with 1,384 markers, and the count
no longer fell. The markers were 698 spacing and 304 shorts on M4, 201 M4
end-of-line keep-outs and about 150 on M5, V5 and M6. Every one of them lay
within 0.3 um of the west edge of a macro, where its pins are. The router's
report lines read, for example::

    violation type: Fixed Spacing
        srcs: net:_07499_ net:
        bbox = (21.6350, 25.9680) - (21.6480, 25.9920) on Layer M4

The extraction that follows refused the layout (187 nets touching the
metal of another net), so no routed timing was read.

3 Diagnosis
===========

The macro's pins are 24 nm squares of M4 at its west edge. Its M4 supply
bars start 48 nm and its M4 obstruction 100 nm inside that edge, and M4
metal wider than 24 nm asks 72 nm of spacing. The router reached each pin
with a via from a vertical M5 wire that ran along the pin column, and added
an M4 patch east of the pin for the minimum area, as in this routed net of
the DEF::

    - _07499_ ( u_table.macros\[0\].u_sram.u_macro rdata_out[0] ) ...
      + ROUTED M4 ( 21612 25980 ) RECT ( 11 -12 61 12 )
      NEW M5 ( 21612 25788 ) ( * 25980 )
      NEW M4 ( 21612 25980 ) VIA45

The patch ends 65 nm from the obstruction and beside the supply bars, and
the M5 wires of neighbouring pins shared one column, which gave the shorts.
A wire that reaches the pin on M4 from the west ends 76 nm from the
obstruction and breaks no rule.

4 Fix
=====

The global route stage now closes M5 over each macro's pin strip, from the
macro's west edge to where its M4 obstruction begins (0.1 um), so that every
pin is reached on M4 from the west. Run bank_route_1 routed with no marker.
