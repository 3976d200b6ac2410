============================================================
make signoff of release 1.2, a metal-only ECO
============================================================

1 Change
============================================================

Release 1.2 stops the canceller from adapting on erased samples
(review finding R3-1, specification section 10). The RTL, the model,
the bench run ``erasure`` and the unit tests' ports are the patch
``eco/erasure_adapt.patch``, applied by make to a copy of release 1.1's
sources. The layout is release 1.1's, rebuilt by the flow from the
files of the checkout, with the change wired onto spare cells by
``flow/eco_patch.tcl`` and the changed nets routed alone on met1 to
met3 by ``flow/eco_route.tcl``. Floorplan section 8.5 gives the cells
and why they were chosen.

2 Layouts
============================================================

Three ECO layouts were built on the same base before the release run.
Each changed only the mapping script, and the routed base was the same
DEF every time.

.. list-table:: ECO layouts
   :header-rows: 1

   * - Run
     - Spares, groups, nets
     - Setup at ss
     - Result
   * - ``eco_erasure_1``
     - 16, 5, 33
     - +0.933 ns
     - equiv, rtl, frozen, DRC, LVS, antennas, routing, slack pass;
       electrical fails with 1.07 ns of slew on the phase 6 select
       (``net13523``, a buf_1) and 0.99 ns on the ``cln_valid`` branch
   * - ``eco_erasure_2``
     - 23, 11, 46
     - +0.726 ns
     - buffers on the weak branches and seven repeaters on hops of at
       most 450 um; the gate on the phase term of ``update_on`` costs
       0.21 ns of the block's worst slack
   * - ``eco_erasure_3``
     - 23, 11, 46
     - +0.933 ns
     - gate on the ring and fill term; electrical and slack pass; every
       own check and the proof against release 1.1 pass

The first layout took control_adapt's register, a single-drive flop,
for the gate. Its 200 um branch to the nearest group read 0.62 ns of
slew, and no group lies nearer. Of the two other inputs of the NAND that
forms ``update_on``, the phase term had 1.43 ns of slack and the ring
and fill term 1.54 ns in release 1.1, so the gate went to the latter.
The make target ``eco-layout`` rebuilt ``eco_erasure_3`` byte for byte.

3 Worst paths through the new cells
============================================================

Each used spare's worst setup path at ss and hold path at ff in the
functional mode, from ``make eco-paths`` on ``eco_erasure_3``, are
listed below. The release run ``release_5`` printed the same table to
the digit. The flops' paths are
those that end at D or start at CLK, a gate's those through its output.

::

    cell                    setup_ss   hold_ff  worst setup path (start -> end)
    spare_regs1_dfrtp_0        6.744     0.350  spare_regs1_dfrtp_0/Q -> spare_c02r2_dfrtp_0/D
    spare_regs1_mux2_0         6.846     0.350  u_regs.write_address[8]$_DFFE_PP_/Q -> spare_regs1_dfrtp_0/D
    spare_regs1_nand2_0        8.731     0.385  u_regs.core_reset$_DFF_PP1_/Q -> spare_regs1_dfrtp_0/D
    spare_regs1_inv_0          8.731     0.385  u_regs.core_reset$_DFF_PP1_/Q -> spare_regs1_dfrtp_0/D
    spare_regs1_inv_1          6.474     0.506  cfg_araddr[4] -> u_regs.rdata[2]$_DFFE_PP0P_/D
    spare_regs1_a21oi_0        6.474     0.356  cfg_araddr[4] -> u_regs.rdata[2]$_DFFE_PP0P_/D
    spare_regs1_buf_0          6.744     1.302  spare_regs1_dfrtp_0/Q -> spare_c02r2_dfrtp_0/D
    spare_regs0_buf_0          9.504     0.385  u_regs.write_data[2]$_DFFE_PP_/Q -> spare_regs1_dfrtp_0/D
    spare_c02r2_dfrtp_0        1.622     0.317  spare_c02r2_dfrtp_0/Q -> u_canceller.g_lane[8].u_lane.coef_q[6][13]$_DFF_P_/D
    spare_c02r2_mux2_0         6.744     0.317  spare_regs1_dfrtp_0/Q -> spare_c02r2_dfrtp_0/D
    spare_c02r2_dfrtp_1        1.586     0.313  spare_c02r2_dfrtp_1/Q -> u_canceller.g_lane[8].u_lane.coef_q[6][13]$_DFF_P_/D
    spare_c02r2_mux2_1         8.678     0.313  u_slot_timer.slot_phase[2]$_DFFE_PP1P_/Q -> spare_c02r2_dfrtp_1/D
    spare_c02r2_o21ai_0        0.993     0.808  u_canceller.fill[6]$_DFFE_PP0P_/Q -> u_canceller.g_lane[8].u_lane.coef_q[6][13]$_DFF_P_/D
    spare_c02r2_inv_0          0.993     0.808  u_canceller.fill[6]$_DFFE_PP0P_/Q -> u_canceller.g_lane[8].u_lane.coef_q[6][13]$_DFF_P_/D
    spare_c02r2_buf_0          8.666     0.625  u_slot_timer.slot_phase[2]$_DFFE_PP1P_/Q -> spare_c02r2_dfrtp_0/D
    spare_c08r1_buf_0 ... spare_sync0_buf_0 (the seven repeaters)
                               6.744     1.302  spare_regs1_dfrtp_0/Q -> spare_c02r2_dfrtp_0/D
    spare_c02r3_buf_0          8.995     0.624  u_canceller.cln_valid$_DFFE_PP0P_/Q -> spare_c02r2_dfrtp_1/D

The changed nets and the used spares on the layout are shown below,
each cell marked 10 um larger than it is.

.. image:: layout_v1_2_eco.png

4 Masks and spares
============================================================

``make masks-check`` compares the routed DEF with the base's: pins,
die and power wiring are unchanged, 46 nets were rerouted, and the
layers changed are li1, mcon, met1, via, met2, via2 and met3. li1 and
mcon change where the router enters the pins of the spare cells and of
the cells whose nets changed. No net's wiring changed on via3, met4,
via4 or met5, and the sign-off command's frozen check holds those four
layers, the placement, the pins and their order, the outline and the
clock tree but the three new sinks.

``make spare-check`` on the changed layout:

::

    PASS spare cells used by the change: 23 of 23 listed found
    spare groups unused: 30 of 41
    PASS every spare input tied to its group's tie cell (0 loose)
    PASS spare reach 265 um at (1670, 899) over 39840 band points (at most 300)
    spare reach of the unused groups 610 um at (1790, 459) (265 um before the change)

The seven repeater groups gave only their buffer, so each still holds
its flops, gates and multiplexers, and the reach of 610 um counts only
the 30 groups that gave nothing.

5 The erasure run on both RTLs
============================================================

The bench run ``erasure`` was run once on release 1.1's RTL with
release 1.2's bench and model (run ``erasure_old_rtl``). It failed, as
it must, on CONTROL bit 2 and on the coefficients:

::

    FAIL: slots with an erased error sample moved a coefficient by 10468 with ERASURE_ADAPT = 0
    BENCH FAIL: 19 errors, first: read of 0x004 gave 0x00000000 response 0,
      expected 0x00000004 (mask 0xffffffff) response 0

On release 1.2's RTL every run of the bench passes, ``erasure`` in 26 s
of wall time. Over a window in which only slots with an erased error
sample could adapt (an 832-symbol burst at step 2, 783 such slots), the
largest coefficient change is 11,012 raw 20-bit units with
ERASURE_ADAPT at 1, release 1.1's rule, and 0 with it at 0:

::

    FIGURE erasure_change_old_rule 11012
    FIGURE erasure_change_new_rule 0

6 Which layers the frozen check holds
============================================================

The sign-off command's ``frozen.layers`` names the layers whose wires,
vias and fill must equal the start's. Run ``probe_frozen`` ran the
frozen check alone on the release run's layout with the seven changed
masks listed in place of the four kept ones. Each of the seven then
failed and every other item passed:

::

    fail layer/li1: 41 changes: _17845_ (L1M1_PR new at 2307.13 311.27), ...
    fail layer/met1: 46 changes: _10801_ (M1M2_PR new at 675.51 926.33), ...
    fail layer/met3: 46 changes: _10801_ (M2M3_PR new at 675.51 948.94), ...
    pass listed: 0 frozen.except names that match no change
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=46

So the configuration lists the masks that the change must not touch,
via3, met4, via4 and met5, and the changed masks are the others: li1,
mcon, met1, via, met2, via2 and met3, as ``make masks-check`` reports
them from the DEFs.

7 Sign-off of release 1.2 (run ``release_5``)
============================================================

``make signoff`` ran once from a clean clone of commit 4250beb (100
minutes, 15 cores). It rebuilt release 1.1's layout, and ``make
base-check`` found its routed DEF equal to release 1.1's (``release_3``)
by SHA-256. The ECO stage then used 23 spare cells and changed 46 nets
(``eco_patch: 23 spare cells used, 46 nets changed``; ``eco_route: 46
changed nets routed``). The sign-off command ran with ``--release`` on
the changed layout, with ``files.synth`` the new RTL synthesised and the
frozen check against the rebuilt base. It ended:

::

    PASS  frozen       12 of 12 items passed, 773 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  rtl          7 of 7 items passed, 2548 s
            note: not a full proof: 582 of 34460 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 2870 s
    PASS  drc          3 of 3 items passed, 4137 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceanothus_ecr: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of ``release_4`` (section 9): setup +0.934 /
+4.607 / +4.971 ns in func and +11.927 / +16.106 / +17.155 ns in shift
at ss / tt / ff; hold +0.457 / +0.184 / +0.087 ns in func and +0.378 /
+0.180 / +0.087 ns in shift; 0 DRC violations; IR drop 0.841 mV; power
149.9 mW (estimates, as the SRAMs have typical views only); coverage
98.2% of lines and 98.1% of branches; mutants 90% and 85% with the same
six survivors as release 1.1; cells added, removed, resized and moved
0, nets rerouted 46.

The worst hold at ss in func fell from +0.468 ns (``release_3``) to
+0.457 ns, on the removal check from the clean FIFO's write-side reset
synchronizer to ``u_clean_fifo.wr_bin[0]``, a path that the change does
not touch. Timing that path alone on the rebuilt base and on the changed
layout, each with its own ss parasitics, gave +0.4699 and +0.4591 ns:
the capture clock arrives 11 ps later, and the net
``clock_leaf_driver_19_net`` above its leaf, whose wiring the change
kept, reads 18.5 fF of wire capacitance against 16.6 fF. Since its own
wires are unchanged, the added capacitance can only be coupling to new
wires of the change near it. That net has no non-default rule.

The ECO router saw the held nets as shapes, without the wider spacing
rule of the 29 clock nets that carry one, and the sign-off command's
routing check holds such nets to the LEF's spacing only. ``make
ndr-spacing`` (``scripts/check_ndr_spacing.py``, written after this
run) measures every new wire segment of the rerouted nets on met1 to
met3 against the wire segments of those nets. On this run's layouts:

::

    nets with a non-default rule: 29 (225 segments on met1 met2 met3)
    rerouted nets: 46, new segments on met1 met2 met3: 665
    nearest: u_regs.write_data\[2\] on met2, 2.054 um from clock_trunk_cfg_net (rule spacing 0.640)
    check_ndr_spacing: PASS, 0 new segments nearer than the rule

Vias are not measured. ``make eco-bad`` shows the check failing on a
new met3 wire 0.3 um beside a trunk whose rule asks 0.6 um.

8 Own checks on the changed layout (run ``release_5``)
============================================================

Every own check that ``make signoff`` runs after the sign-off command
passed:

::

    core_cfg   ss         10963     3.686     3.295   0.391
    rx         ss           324     2.803     2.734   0.069
    tx         ss            27     2.682     2.668   0.014
    PASS canceller leaves ff: worst local skew 0.007 ns (clock_leaf_3_coef_i_2_0), at most 0.100
    hold buffers 288, area 1874 um2, share 0.28 %
    PASS utilization 46.46 %, target 46.0 +/- 0.5 %
    PASS scan chain lengths 1407 1407 1407 1407 1407 1407 1407 1408 within 0.1% (at most 5%)
    scan_shift_tb: PASS, 2824 cycles
    RESET X PASS
    u_core_reset                 3350     11  1/1/3/1/4/4/4/24/24/24/23/12   2.282-  3.362    +7.722    +1.972
    read_handoff: layout, 0 failures
    slack func  ss  setup    0.933 ns  hold    0.459 ns
    PASS spare cells used by the change: 23 of 23 listed found
    spare groups unused: 30 of 41
    spare reach of the unused groups 610 um at (1790, 459) (265 um before the change)
    layers changed li1 mcon met1 via met2 via2 met3
    compare_masks: PASS

The clock figures are release 1.1's at every corner: the three new
sinks sit on leaves whose insertion and skew stay inside the groups'
extremes. The core reset reaches 3,350 pins, the two spare flops of
group c02r2 added to release 1.1's 3,348. The scan chains are release
1.1's; the three flops of the change lie on none of them. The hand-off
views were rebuilt from the changed layout and read back at every
corner (integration notes, sections 4 and 11).

``make equiv-final`` proved the changed layout's netlist equal to
release 1.2's RTL at every compare point, and ``make eco-proof`` proved
it equal to release 1.1's netlist at every output but ``cfg_rdata[2]``,
with ERASURE_ADAPT's two copies held at 1 (verification section 7): both
ended ``EQUIVALENT``. The bench figure runs passed: latency margin 44.29
symbol periods, relock shift 0, and the erasure figures of section 5.
The sign-off command's gate-level check ran ``erasure`` with the nine
other bench runs on the synthesized and the final netlist, from four
start states each, and all passed.

9 The first release run (run ``release_4``)
============================================================

``make signoff`` from a clean clone of commit 0071534 built the same
layouts and passed every check but the sign-off command's record check:

::

    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_erasure_change_new_rule, bench_erasure_change_old_rule
    SIGNOFF FAIL ceanothus_ecr (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The two figures were recorded by the command's bench check alone on
that run's build (``signoff run ... --only bench --record``), which
leaves the other recorded figures at release 1.1's. The end of ``make
signoff`` also printed a sub-make's directory line where the final
netlist proof's verdict belonged; both proofs now end their logs with
the verdict. ``release_5`` ran on the commit with both changes.

10 Mutants of the new logic (runs ``eco_mutants_1`` and ``eco_mutants_2``)
============================================================

The sign-off command's mutation check drew one mutant in the new logic's
lines (the case match of CONTROL's read-back, caught by the bench run
``axi``) and none in the canceller's new terms. ``make eco-mutants``
applies seven mutants of the new logic to the patched sources and runs
the unit test of each (verification section 6.5). Its first run
(``eco_mutants_1``) caught five; the read-back and strobe mutants of
bit 2 passed the event counter test:

::

    FAIL  regs_erasure_readback: run_regs_counters.sh passed (20 s)
    FAIL  regs_erasure_strobe: run_regs_counters.sh passed (20 s)
    5 passed, 2 failed

With the test reading CONTROL back and writing it once with byte 0's
strobe low, the second run (``eco_mutants_2``) caught all seven. Both
ran after the release commit; the test change is in the patch's unit
test only, so the RTL and the layout of release 1.2 are unchanged.

11 Not run or open
============================================================

* The frozen check's ``layers`` names the masks that the change kept,
  since the command holds every layer it lists (section 6).
* The 30 untouched spare groups reach every point of the logic band
  within 610 um, against 265 um before; the seven repeater groups gave
  only their buffer and keep their other cells.
* The spacing of new vias to the clock trunks is not measured; their
  wires keep the trunks' rule (section 7). The 11 ps on
  ``clock_leaf_driver_19_net`` is put down to coupling by reasoning
  from its unchanged wiring; the neighbouring new wire was not named.
* SRAM figures (timing through the SRAMs, power, IR drop) are estimates
  from typical views.
