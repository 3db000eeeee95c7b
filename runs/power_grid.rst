Power grid for the drop at the tag memories
===========================================

The first whole sign-off (``first_signoff.rst``) read 5.62% of static drop on
VDD and 5.49% on VSS against the limit of 2%, both at tag memory way 1. The
analysis feeds each memory at its middle on its M4 pins. The tag memories are
14.6 by 6 um, take 1 mW each and stand in one column, so 1.6 mA enters a small
area and has to climb to the M9 bumps through the straps above it.

The cause was found on a copy of the sign-off's own layout and drop script,
with the supply wires deleted and the grid built again in each variant. The
layer resistances and the feed points were the sign-off's. Setting the
resistance of one layer pair to nearly zero showed how much each carried of
the 20 mV at way 1 on a grid already made denser (M5 2.16 um, M6 2.7 um, M7
10.8 um):

===========================  =========================
Layers set near zero         Drop at way 1 (mV)
===========================  =========================
none                         20.1
M4 and V4                    13.6
M5 and V5                    10.0
M6 and V6                    9.6
M7 and V7                    13.4
M8, V8 and M9                11.2
===========================  =========================

Every layer adds a share, so the grid was made denser from M5 to M9. Grids of
the memories' own (straps over the memory and its halo alone) did worse,
because pdngen then removes the core straps there and joins the memory's M6
to M7 at two via stacks only. The pitches tried, with the worst drop over the
design:

======================================================  =========  =========
Straps (pitch in um)                                    VDD        VSS
======================================================  =========  =========
M5 5.4, M6 5.4, M7 21.6, M8 and M9 10.8 (first run)     5.62%      5.49%
M5 2.16, M6 2.7, M7 10.8, M8 and M9 10.8                3.19%      not run
M5 2.16, M6 2.7, M7 5.4, M8 and M9 5.4                  2.31%      1.88%
M5 1.08, M6 2.7, M7 5.4, M8 and M9 5.4                  1.95%      1.60%
M5 1.08, M6 2.16, M7 5.4, M8 and M9 5.4                 1.84%      1.52%
======================================================  =========  =========

The last row is now the grid. M8 and M9 carry no signals, so they are at the
least pitch that their width and spacing allow. The straps take 29% of the M5
tracks, 31% of M6 and 25% of M7. Global routing then had no overflow (446 gcell
edges over the adjusted capacity, all with free tracks) and detailed routing
left no violation, in 38 s. The bump generator now lays the two rails on one
lattice, 12 bumps each, and shifts it by one site so that both rails have as
many feed points (180 each with the dense M9).

The variants above were analysed outside the flow and are not part of it. On
the layout routed with this grid, sign-off (``--only ir`` and the groups beside
it, ``build/pd/so_3``) read:

.. code-block:: text

   drop/VDD 1.6094 % (at most 2), 10.1 mV at u_tag.g_way[2].u_ram.u_ram (43.819, 86.448)
   drop/VSS 1.1852 % (at most 2), 7.47 mV at u_tag.g_way[0].u_ram.u_ram (43.819, 71.664)

The denser grid also raised the markers of the deck's via enclosure rules that
stock blocks break (V7.M8.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and others), which
sign-off does not judge. The whole run in ``signoff_pass.rst`` counted 151,592
of them, against 35,351 with the first grid.
