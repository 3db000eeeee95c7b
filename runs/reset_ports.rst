Handshakes held in reset, and the fourth and fifth whole sign-offs
==================================================================

Design review R12 found that ``axi_arvalid`` could stay high for up to three
cycles after ``rst_n`` fell, because the reset reaches the registers through
a two-flop synchronizer. A master must drive ARVALID low during reset, and
no port of the block may accept a transfer while the logic behind it is in
reset. The testbench gained five ``r12`` cases in ``test=reset`` and a check
in every run that the handshake outputs are low at each edge while a reset
is low and 50 ps after it falls. On the RTL before the change (be7f3d5) the
sign-off bench check failed on them:

.. code-block:: text

   ERROR @516: 50 ps after rst_n fell at 459.258 ns: sched_ready 1 axi_arvalid 1 axi_rready 1 box_valid 0 tri_valid 0
   ERROR @517: rst_n low at the clk edge at 460.058 ns: sched_ready 1 axi_arvalid 1 axi_rready 1 box_valid 0 tri_valid 0
   test r12_reset_during_ar: ... FAILED (8 errors)

The change took three forms, each reviewed against the requirements by a
reviewer who had no part in it:

1. The synchronizer itself cleared asynchronously, so that every register
   saw the pin's edge. It passed the bench, crossings, structure and timing
   on its layout, but its review found R18 to R23: running neighbours
   sampling the asynchronous fall, a transfer taken at the edge where the
   logic behind it reset, the register crossing sampling the asynchronous
   reset in registers without reset (a read could complete with the value
   from before a core reset), and a timing bound that the constraints
   claimed but could not give.
2. The synchronizer kept its synchronous form, and two port-hold flops per
   reset, cleared at once by the pin and released through both, were ANDed
   into the six handshake outputs (commit 051e912). The fourth whole
   sign-off passed on it (below). Its review found R24: the synchronizer
   still sampled the pin, so a pulse that met no clock edge held the ports
   for two cycles without resetting the core, and an AR withdrawn from the
   L1 was counted as issued and waited for ever. The new case
   ``r24_short_reset_pulse`` failed on it (commit 586957b):

   .. code-block:: text

      ERROR @2433: r24_short_reset_pulse, AR, phase 0.52, before a new request: REQUESTS reads 2, 0 accepted
      ERROR @2640: ... STATUS when idle: register 0c reads 00010100, expected 00000000

3. The synchronizer samples the second port hold, and the ports stay held
   until the synchronous reset has ended (commit bd02183). Any pulse that
   holds the ports now resets the domain, which leaves reset four or five
   edges after the pin rises. The port holds are the only four flops off
   the scan chains, since the kit has no scan flop with an asynchronous
   clear.

The fourth whole run, ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8
SIGNOFF_JOBS=8`` on a clean clone of 491c7f1 (the second form, with the
faults check and the outline goal), passed in 51.5 minutes:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       10 of 10 items passed, 322 s
   SIGNOFF PASS nfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   checks: PASS

Its mutant check left four mutants alive. Three are equivalent at the ports
("Arnica-NFU specification", section "Verification"). The fourth dropped the
pseudo-LRU update of a victim choice that meets a hit in set 46, which no
case showed, so the testbench gained ``plru_block_meets_two_fills``
(commit 6036295), which fails on that mutant. A run of 6036295 was stopped
when R24 was found.

The fifth whole run, the same command on a clean clone of bd02183 (the third
form), signs the block off. It took 43.0 minutes:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       10 of 10 items passed, 279 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   checks: PASS

The goals include the locked outline: die area 30,148 um2, between 30,100
and 30,200. Sign-off timed the new paths (its timing table, ``sta.tsv``).
Recovery at the port holds, against the one-period bound on the reset pins,
had +876 ps of slack at SS and +881 ps at FF for ``rst_n`` (+880 and +884 ps
for ``csr_rst_n``). Removal is not checked, since the reset pins are
asynchronous and their hold check is dropped. A release inside the removal
window can only delay the first port hold by one cycle, which the interface
allows. The paths from the second port hold through the AND gates to the
pins had +129 ps at SS at worst (``axi_rready`` and ``axi_arvalid``), and the
path from the second port hold to the synchronizer keeps its hold check
(+53 ps at FF). The crossings check found the reset pins reaching only the
port holds' clears, under the reset scheme (``crossings.tsv``):

.. code-block:: text

   func  csr_rst_n  asynchronous  u_csr.u_csr_reset_sync.hold_stage1  csr_clk  reset/csr_rst_n
   func  csr_rst_n  asynchronous  u_csr.u_csr_reset_sync.hold_stage2  csr_clk  reset/csr_rst_n
   func  rst_n      asynchronous  u_reset_sync.hold_stage1            clk      reset/rst_n
   func  rst_n      asynchronous  u_reset_sync.hold_stage2            clk      reset/rst_n

The scan shift simulation pulsed both resets in the middle of the shift:
every chain shifted unchanged and every handshake output stayed 0 while the
resets were low. The mutant check caught 28 of 30 overall and 19 of 20 in
control logic, with the three equivalent mutants left.

=================================  ===============  ===============  ===============
Figure                             third whole      fourth whole     fifth whole
                                   run (c6e5160)    run (491c7f1)    run (bd02183)
=================================  ===============  ===============  ===============
setup slack, SS, func (ps)         +32.5            +27.2            +27.3
setup slack, SS, shift (ps)        +706.6           +698.4           +689.6
hold slack, SS / TT / FF (ps)      +27.8 / +16.6 /  +16.2 / +9.4 /   +28.8 / +16.7 /
                                   +10.0            +6.5             +9.8
clk insertion, SS (ps)             207 to 288       220 to 303       231 to 302
clk skew, SS / FF (ps)             48.0 / 30.9      48.6 / 29.6      36.1 / 21.9
port registers, SS / FF (ps)       14.0 / 13.0      13.5 / 8.7       11.7 / 7.7
static drop VDD / VSS              1.60% / 1.18%    1.60% / 1.18%    1.61% / 1.18%
power (mW)                         71.2             71.0             71.5
SLVT cells                         9.4%             11.0%            12.4%
registers                          9,031            9,035            9,035
placed cells                       59,845           59,386           62,208
hold buffers                       not counted      6,588            9,425
cell area (um2)                    8,392.8          8,331.5          8,536.4
excepted endpoints                 204              220              212
mutants caught, all / control      93.3% / 90%      93.3% / 90%      93.3% / 95%
=================================  ===============  ===============  ===============

The setup slack fell by 5 ps from the third run, and its worst path moved
from the dequantizer's broadcast to the AXI R channel inputs into the fill
buffer. Neither touches the reset change: the layout differs because
synthesis and placement start from a changed netlist. The fifth run's layout
took 2,837 more hold buffers than the fourth, for 205 um2 more cell area,
and ended with better hold slack at every corner. Counted by the pins that
each buffer's chain ends on, 4,350 of them lead to scan inputs, 2,295 to
flop data inputs, 1,899 to memory pins and 1,051 to other pins (a buffer
that feeds several kinds counts under each). No other target moved by more
than a few picoseconds.

Not checked: removal at the port holds (asynchronous pins, above), and
whether a far-end unit that is not reset with the block samples the
asynchronous fall safely. The interface requires that unit to be reset with
the block (design review R18).
