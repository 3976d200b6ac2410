============================================================
Hand-off views built and read back
============================================================

1 Run
============================================================

``make handoff`` ran on the final layout of run ``release_1`` (run
``handoff_1``, 51 s), after the hand-off SDC was changed to come from
the timer. It wrote the func and shift SDC with every port budget
resolved, one timing model a corner from that SDC without driving
cells, the abstract at tt, and copied the GDS, netlist and SPEF. Every
view was then read back, and ``make handoff-bad`` fed four damaged
views to the same read-back. ``make signoff`` of release 1.0 (run
``release_2``) built the views again on the same layout and read them
back with the same lines as below.

2 Cause
============================================================

The views of the earlier hand-off had two faults. The SDC was the
committed one, which sources the sign-off command's procedure file for its
port budgets, so it could not be read at the chip level without that
file. The abstract closed met5 over the whole die, over its own power
pins as well. No view was read back, so neither showed.

3 Read-back
============================================================

The lines below are from the read-back logs of ``handoff_1``. Each
session reads one view set, and a failed read or check ends the target
with an error.

::

    abstract ceanothus_ecr  3074.64 x 2206.00 um
    abstract pins by side: north 3, south 125, east 8, west 54, supply 2
    abstract obstructions on: li1 met1 met2 met3 met4 nwell pwell
    netlist ceanothus_ecr: 568891 instances, 190 signal ports
    PASS abstract and netlist have the same 190 signal pins
    model ceanothus_ecr_ss: 190 pins, 328 timing arcs on u_block
    model ceanothus_ecr_tt: 190 pins, 328 timing arcs on u_block
    model ceanothus_ecr_ff: 190 pins, 328 timing arcs on u_block
    slack func  ss  setup    0.946 ns  hold    0.337 ns
    slack func  tt  setup    4.468 ns  hold    0.177 ns
    slack func  ff  setup    4.928 ns  hold    0.088 ns
    slack shift ss  setup   11.610 ns  hold    0.208 ns
    slack shift tt  setup   15.850 ns  hold    0.148 ns
    slack shift ff  setup   16.969 ns  hold    0.088 ns

The warnings of the reads were only of three kinds. The placer's read
of the LEF views finds no Liberty for the cells, because it reads none.
The timer's read of the netlist turns the fill and tap cells, which have
no Liberty, into empty boxes. The model writer reports that it leaves
out the exceptions given with ``-through`` or ``-to``, which in func
are the crossing and lock-up latch bounds inside the block.

The hold slack read from the views is within 16 ps of the sign-off
command's figures on the same layout in every mode and corner. The
setup slack in func at ss is 0.26 ns below the command's +1.209 ns, on
an adder path of canceller lane 3. That difference was not traced.

4 Bad views
============================================================

Each damaged view failed its read-back, as the lines below show.

::

    PASS lef_pin: FAIL abstract and netlist have the same 190 signal pins
    PASS lef_met5: FAIL met5 carries only the power pins
    PASS lib_cut: Error: read_handoff.tcl, 186 STA-0164
    PASS sdc_missing: FAIL view .../sdc_missing/ceanothus_ecr_func.sdc exists

5 Before and after
============================================================

The views before and after the change are compared below.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Before
     - After
   * - SDC
     - committed SDC, sources the sign-off command's procedure file
     - written by the timer, sources nothing, 83 kB func and 82 kB shift
   * - Liberty
     - written with the driving cells on the ports
     - written without them, 328 arcs at every corner
   * - LEF
     - met5 closed over the die
     - met5 only as the ``VPWR`` and ``VGND`` pins
   * - Read-back
     - none
     - every view, 12 sessions, 26 s

The models came out the same size as the earlier ones at every corner.
The earlier files were overwritten, so their content was not compared.
