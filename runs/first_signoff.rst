First whole sign-off
====================

``make signoff SIGNOFF_JOBS=8`` rebuilt ``build/nfu`` from the synthesized
netlist to GDS with the flow of ``place_to_gds.rst`` and ran the sign-off
command. The layout took 3.5 minutes and the sign-off 51 minutes (54.5 minutes
of wall time in all, at most 7.4 GB in one process). It ended in
``SIGNOFF FAIL`` with 24 checks passed. Timing, clocks, routing, DRC and LVS
passed:

=====================================  ==================================
Figure                                 Sign-off
=====================================  ==================================
setup slack, func, SS                  +46.6 ps
hold slack, func and shift, FF         +6.9 ps (SS +20.0, TT +10.4)
clk mean arrival, SS / TT / FF         260 / 190 / 151 ps
clock skew                             22 ps
worst port register from the mean      11.6 ps
clock slew at the registers, TT        27.6 ps
power                                  70.2 mW
router and DRC violations              0 and 0
=====================================  ==================================

These failed:

.. code-block:: text

   fail drop/VDD: 5.6189 % (at most 2), 35.4 mV at u_tag.g_way[1].u_ram.u_ram (43.819, 79.248)
   fail drop/VSS: 5.493 % (at most 2), 34.6 mV at u_tag.g_way[1].u_ram.u_ram (43.819, 78.864)
   fail port_buffers: 65 ports meet logic with no buffer or pad between: axi_rvalid, csr_addr[2], ...
   fail unread_input: 34 unread inputs not listed under [[allow]] what = "unread_input": ...
   fail other/rst_n: rst_n, csr_rst_n: matches no crossing that an earlier entry has not taken
   error run: runs/signoff.csv has no row for nfu

The drop analysis feeds each memory at its middle, on its M4 pins. The four
tag memories stand in one column and take 1 mW each, and the old grid reached
each through three M5 straps 5.4 um apart and one via stack to M6 and M7.
Analyses of the same layout with the grid rebuilt and the layer resistances of
the sign-off showed that every layer from M4 to M9 added a few millivolts, so
no single layer cures it. The grid that passed with some margin has M5 straps
every 1.08 um, M6 every 2.16 um, M7 every 5.4 um, and M8 and M9 as dense as
their pitch rule allows (5.4 um). M8 and M9 carry no signal, and the design
routed clean on the rest (``power_grid.rst``).

Sign-off counts a port as buffered only when it meets nothing but buffers or
inverters. Placement now puts a buffer on each port that meets other logic,
and the stitching drives each scan output through a buffer of its own, since
the chains are connected after the first buffers are in.

The unread inputs are the address bits below a line or a word, the response
bit that tells OKAY from EXOKAY, and the register write data above bit 6. Each
group is listed under ``[[allow]]`` with the interface specification's reason.
The shift-mode crossing entry for the resets matched nothing, because the
crossings check does not search a mode that only shifts the chains, so it was
taken out. ``runs/signoff.csv`` is written by a whole run with ``--record``.

The bench, coverage, mutants, gate simulation, equivalence, RTL comparison,
constraints and goals passed on this run and are not the layout's. The
project's own checks had no make target yet and did not run.
