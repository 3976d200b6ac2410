============================================================
Whole sign-off of the routed layout
============================================================

1 First whole run
============================================================

The first whole run of the sign-off command (``signoff run`` with
``--record``, ten jobs) took the layout of ``route_full`` (commit
2f41306) in both modes. It ran for 68 minutes, DRC being the longest
check, and ended with 27 checks passed and two failed.

::

    FAIL  crossings    5 of 6 items passed
          fail unlisted/func: 2 crossings with no [[crossing]] entry:
          u_tx_if.tx_running (tx_clk) to u_tx_running_sync.meta (core_clk),
          u_tx_reset.held (tx_clk) to scan_out[7] (core_clk)
    FAIL  rtl          5 of 6 items passed
          fail registers: 13 of 11316 registers' next states differ from
          the RTL: u_trellis_dec.start_good[0], ... and 8 more

An earlier attempt at a whole run, stopped when its machine was shut
down, had failed the structure check on 24 unread inputs. The check was
run again alone, and the inputs were listed before this run.

2 Diagnosis and fixes
============================================================

Unread inputs
    Write data bits 31:10 and the strobes of bytes 2 and 3 reach no
    register, because the widest writable field of the register map is
    bits 9:0. They are listed under ``unread_input`` with that reason.

Crossings
    The tx side's running flag enters core_clk through a two-flop
    synchronizer that the configuration had not listed, and the last
    flop of chain 7, a tx_clk flop, drives ``scan_out[7]``, which the
    func SDC times against core_clk. That output carries test data in
    shift mode only, where the four clocks form one synchronous group.
    Both are now listed, the first as a synchronizer, which the check
    verifies, the second as ``other`` with that reason.

Registers against the RTL
    The 13 registers are the twelve ``start_good`` flags of the trellis
    decoder and ``trace_good``, which reads them. The first fix assumed
    that the trellis places 12 to 15, which never occur, were read
    differently in the two designs, and decoded the twelve places one
    by one (commit 175eaff). The second whole run, on a layout rebuilt
    with that change, failed in the same way. The synthesized cone of
    ``start_good[0]`` holds exactly the RTL's function, so the fault lay
    in the pairing: the check's reading of the RTL flattens the unpacked
    array ``start_good [12]`` with element 0 on bit 11, and compared each
    flag with its mirror. The flags are now a packed 12-bit vector with
    the indexed decode (commit 65794f3), whose bit names agree.

DRC
    The second whole run also failed DRC rule npc.2 at two places of
    that rebuilt layout, which the first layout had passed:

    ::

        fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually
        merged if less than : 0.27um' at (2112.40, 782.24),
        (1429.14, 898.83) in ceanothus_ecr

    Each place lies on an ``and2_0`` beside an ``o21ai_1`` or a
    ``buf_1``. The kit lists ``and2_0`` among the cells whose layouts
    can break its rules beside some neighbours, with ``o21ai_0``,
    ``or2_0``, the three-input XORs and a few more, and the layout held
    1,365 such cells. The first layout passed only because no such pair
    happened to abut. The list is now read from the kit into the
    dont-use cells of synthesis and of every layout stage (commit
    2c7320e).

The own clock check of the same layout had the clock pin of the third
deinterleaver SRAM at 0.150 ns of slew at tt, on the clock plan's
bound, behind a clkbuf_8 leaf 260 um away. The ECO stage now upsizes
the driver of any SRAM clock pin over 0.20 ns at ss to a clkbuf_16
(commit f649583). On the rebuilt layout no pin reached that bound, so
the step changed nothing there.

3 Third whole run
============================================================

Two further whole runs were stopped part way, the first to take in the
``fade`` bench run and the second when the npc.2 finding called for a
new netlist. The third whole run took the layout of commit 2c7320e,
rebuilt from synthesis with the kit's DRC-excluded cells kept out
(41,665 cells). The ECO stage added nine antenna buffers and upsized
one SRAM clock leaf driver, and found no hold endpoint under its
margin. The run ended SIGNOFF FAIL with 28 checks passed and one failed:

::

    PASS  rtl          7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst
          u_trellis_dec.u_tb_ram.u_macro/addr0[0] 0.5462 ns (at most 0.5),
          u_ref_delay.u_bd_ram.u_macro/addr0[4] 0.5033 ns (at most 0.5)
    PASS  drc          3 of 3 items passed

The register comparison now passes, and the electrical check fails two
SRAM address pins. Each is fed by a long net (the ``tb_ram`` pin 424 um
from its ``buf_4`` driver), which repair on global routes met with its
20% margin and which came out slower once extracted. The miss stands in
the pending list.

The ECO stage measured these pins at 0.455 ns, not 0.536 ns as the
final stage did. Each ``extract_parasitics`` replaced the parasitics of
every scene, so the ECO stage's slow scenes were timed with the last,
fast RC corner, and that held for its hold endpoints too. It now writes
all three extractions first and reads each back into its own scenes,
and a new step upsizes the driver of any pin over 0.45 ns, in up to
three rounds. On a copy of the same routed layout it resized the three
address drivers in the first round and the two drivers that feed them
in the second, and setup and hold were unchanged (func ss +0.544 and
+0.454 ns). That change goes into the next whole run.

4 Fourth whole run
============================================================

The fourth whole run took the layout of commit f427e21, the same
netlist with the corrected ECO stage, which upsized two SRAM clock leaf
drivers and, in two rounds, the five drivers of the slow address nets.
It ran for 75 minutes and passed every check:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS ceanothus_ecr: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

The project's own checks ran on the same layout. Utilization (45.58%),
hold buffers (666 cells, 0.71% of the standard-cell area), the scan
chains and their shift simulation, and the four-state reset run pass.
The clock check fails the core and cfg insertion delay at ss (5.437 ns
against 4.0 ns), which stays in the pending list, and passes every skew,
the rx and tx insertion delays and the clock-pin slew (0.121 ns at tt).

5 Figures
============================================================

The table below compares the main figures of the first and last runs.
Power, IR drop and the timing of paths through the SRAMs rest on their
typical-only views and are estimates.

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - Figure
     - First run
     - Fourth run
   * - Setup slack, func ss
     - +1.052 ns
     - +0.718 ns
   * - Hold slack, ss, tt, ff (func)
     - +0.354, +0.167, +0.090 ns
     - +0.451, +0.191, +0.081 ns
   * - Hold slack, ss, tt, ff (shift)
     - +0.318, +0.145, +0.090 ns
     - +0.437, +0.191, +0.081 ns
   * - Standard cells, taps and buffers included
     - 0.727 mm2
     - 0.708 mm2
   * - Power, workload
     - 147.5 mW (SRAMs 69.8 mW, estimate)
     - 148.0 mW (SRAMs 69.8 mW, estimate)
   * - Static IR drop
     - 0.84 mV, 0.047% (estimate)
     - 0.84 mV, 0.047% (estimate)
   * - DRC, LVS, antennas
     - 0 violations, clean, pass
     - 0 violations, clean, pass
   * - Coverage
     - 98.2% lines, 98.0% branches
     - 98.2% lines, 98.0% branches
   * - Mutants
     - 86.7% all, 85.0% control
     - 90.0% all, 85.0% control
