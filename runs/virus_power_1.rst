.. ============================================================================
.. virus_power_1.rst   Power and drop over the virus's steady section
.. ============================================================================

=========================================================
Run virus_power_1: power and drop at the full virus load
=========================================================

1 Cause
=======

The sign-off command averaged the virus's activity over the whole run of
866.99 ns. The run starts with 100 ns of reset, the ring's start-up and the
enable write, fills the table for 256 cycles and ends with the drain, so
the bank's cells drew 20.64 mW on that average against 33.21 mW in a
window of steady traffic. Power and drop were therefore computed below the
virus's power.

2 Change
========

The virus run now prints the bounds of its steady section, from the first
edge at which both buckets of every bank are full, every bank reads and an
insert arrives every cycle, to the last such edge (``virus_from_ns`` and
``virus_to_ns``, 353.787 to 641.529 ns, 403 core cycles at seed 1). The run
grew from 640 to 660 CUs, so that the section holds at least 400 cycles,
and the bench fails when it is shorter. The ``[power]`` table of both levels
averages over that window, and the top counts each bank at the bank's new
figure.

3 Results
=========

The bank ran in ``signoff run signoff/hme_bank.toml --only power,ir`` (run
bank-power-window) on the bank's release layout, and the top in the same
checks (run top-power-window) on the layout of run top_route_8. The figures
are listed in the following table.

=================== ============ ============ ==============================
Figure              Whole run    Steady       Run
                    (release 1.0) section
=================== ============ ============ ==============================
Bank power          44.90 mW     63.59 mW     bank-power-window
Bank cells          20.64 mW     38.96 mW     bank-power-window
Bank drop VDD, VSS  0.35, 0.32%  0.42, 0.46%  bank-power-window (limit 0.6%)
Top power           447.77 mW    646.67 mW    top-power-window
Top cells           88.57 mW     137.95 mW    top-power-window
Top drop VDD, VSS   1.39, 1.19%  2.13, 1.98%  top-power-window (limit 1.8%)
=================== ============ ============ ==============================

The bank's drop stays inside its share. The top's misses its share of
1.8% on both rails::

   fail drop/VDD: 2.1297 % (at most 1.8), 14.9 mV at output24343 (354.564, 101.25)
   fail drop/VSS: 1.9834 % (at most 1.8), 13.9 mV at rebuffer31619 (354.942, 100.98)

The drop lies in the spine. The banks' landing points read 3 to 4 mV,
while spine cells read 5 to 15 mV. The worst cells are the output buffers
of the result ports in the spine's southern rows, below the first M6 strap
of the spine at y = 104.6 um: along x = 355 um the drop is 13.6 mV at
y = 102 um and 8.0 mV at y = 104 um. The middle rows of the spine reach
13 mV where the crossbar stands. Added as shares, the drops give 2.55% on
VDD and 2.44% on VSS at the virus power, or 3.19% and 3.05% at 1.25 times
it, against 3%. A spine cell's supply does not pass through a bank's grid,
so its own drop is the top's figure alone (2.66% at 1.25 times), but the
shares are the specification's way of adding the two analyses.

4 Not done
==========

The grid is not mended, and ``signoff/pending`` lists the top's drop. Local
straps and vias where the spine's southern and northern rows lie outside
the M6 straps, and a denser spine grid under the crossbar, are the next
steps. Both take M6 and M5 tracks that the reference bus and the spine's
signals use, and neither was tried.
