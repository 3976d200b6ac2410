============================================================
ceanothus-ecr scan
============================================================

1 Design
============================================================

Every flop of ``ceanothus_ecr`` except the synchronizers' first stages
is a mux-D scan flop on one of eight chains. The chains are stitched in
the layout after the first global placement, so the RTL carries only
the test ports and ties ``scan_out`` low. The scan flops are swapped in
after the floorplan, on the synthesized netlist. Clock gates already
take ``scan_en`` on their test enable in the RTL, and ``scan_mode``
bypasses the reset synchronizers, so every flop is clocked and every
asynchronous reset is held by a pin during test.

The test ports are listed in the table below.

.. list-table:: Test ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - selects SCD on every scan flop and opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - reset pins reach the flops directly, around the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - head of chain *i* on bit *i*
   * - ``scan_out``
     - out
     - 8
     - tail of chain *i* on bit *i*, tied low until stitching

Shift runs at 25 MHz on all four clock pins together, with ``scan_en``
and ``scan_mode`` at 1 and every reset pin released. The shift
constraints time the four clocks as one synchronous group.

2 Scan flops
============================================================

Each flop is replaced by the scan flop of the same function and drive
strength, so asynchronous reset and set pins are kept. The replacement
is made after the floorplan.

.. list-table:: Flop replacement
   :header-rows: 1

   * - Flop
     - Scan flop
     - Use
   * - ``sky130_fd_sc_hd__dfrtp_N``
     - ``sky130_fd_sc_hd__sdfrtp_N``
     - asynchronous reset
   * - ``sky130_fd_sc_hd__dfstp_N``
     - ``sky130_fd_sc_hd__sdfstp_N``
     - asynchronous set
   * - ``sky130_fd_sc_hd__dfxtp_N``
     - ``sky130_fd_sc_hd__sdfxtp_N``
     - no reset

Other flops of the library map the same way (``df`` to ``sdf``), and a
flop without a scan twin stops the swap. SCE is connected to
``scan_en``. Until the chains are stitched, SCD is tied to the flop's
own Q, which keeps the netlist functional and gives placement the same
Q load that the chain will add.

2.1 Excluded flops
------------------------------------------------------------

The first stage of every synchronizer keeps its plain flop: the flop
``meta`` in each ``ecr_sync`` and ``ecr_reset_sync`` instance, the
first stages of the crossing FIFOs' pointer synchronizers
(``wr_gray_meta`` and ``rd_gray_meta``) and opening synchronizers
(``open_meta``, ``token_meta`` and ``echo_meta``), and the first two
flops of each FIFO read side's catch of the write domain's reset
(``wr_caught`` and stage 0 after it), the first of which that reset
clears. Its D input comes from another domain, a reset pin or a flop
cleared by another domain, so it is not controllable, and a scan path
into it would add a second path into a node that may be metastable. No
chain may run through or end on such a flop. The sign-off crossing
check leaves scan paths out (release 1.5's first layout passed it with
30 such flops on chains), so the scan check of section 7 holds this
rule. The netlist of release 1.6 has 45 of them, which leaves them
untested for stuck-at faults on their D and Q pins. Every last stage is scanned.

3 Chains
============================================================

3.1 Order
------------------------------------------------------------

The flops are ordered by clock domain (``core_clk``, ``cfg_clk``,
``rx_clk``, ``tx_clk``) and then by location. Within a domain the order
is a serpentine over horizontal bands of 40 um (``scan_band_height``),
west to east in even bands and east to west in odd bands. The domain
of a flop is the clock port found by tracing its clock pin back through
buffers, inverters and clock gates. A falling-edge group, if one
appears, is placed ahead of the rising group of the same clock, so that
each of its flops remains a full stage.

The ordered list is cut into eight chains of equal length. The lengths
differ by one flop at most, which is far inside the 5% limit of the
specification. Chains 0 to 6 hold only ``core_clk`` flops. Chain 7 ends
the core domain and carries the ``cfg_clk``, ``rx_clk`` and ``tx_clk``
flops.

3.2 Canceller rings
------------------------------------------------------------

Each rotating register of a canceller lane (``coef_i``, ``coef_q`` and
``window`` in ``u_canceller.g_lane[L].u_lane``) is placed in the
serpentine as one unit at the centre of its flops. Inside the unit the
chain follows ring order: bit by bit from bit 0, and within each bit
from position 6 down to position 0, which is the direction in which
the data rotates. Every scan hop inside a ring then has a functional
hop beside it on the same clock leaf, so the leaf slicing of the clock
tree serves both. A ring may be split across the end of one chain and
the head of the next, and it keeps its order there.

3.3 Lock-up latches
------------------------------------------------------------

A ``sky130_fd_sc_hd__dlxtn_1`` lock-up latch is inserted wherever a
chain changes clock domain. It is placed beside the launching flop, and
its GATE_N is on that flop's own clock pin net. The latch is
transparent while the clock is low and closed while it is high, so the
launched bit is held for half a cycle after the rising edge. This
covers any skew between the two domains' trees of up to half the
shift period. A launching flop with a falling-edge clock pin would get
a ``dlxtp`` on the same rule. With the domain order above there are
three latches, all in chain 7.

.. list-table:: Lock-up latches
   :header-rows: 1

   * - Latch
     - Launching domain
     - Capturing domain
   * - ``scan_lockup_7_0``
     - ``core_clk``
     - ``cfg_clk``
   * - ``scan_lockup_7_1``
     - ``cfg_clk``
     - ``rx_clk``
   * - ``scan_lockup_7_2``
     - ``rx_clk``
     - ``tx_clk``

A latch adds no shift stage. Its name is ``scan_lockup_C_K`` for the
K-th latch of chain C, with the output net ``scan_lockup_C_K_q``.

3.4 Ports
------------------------------------------------------------

The head of chain *i* takes ``scan_in[i]`` (behind its port buffer, if
it has one). The tail drives ``scan_out[i]``, whose port buffer is
moved from the RTL's tie-low onto the last flop's Q. Tie cells left
without a load are removed.

3.5 Chain list
------------------------------------------------------------

Stitching writes ``scan_chains.txt`` into the flow's build folder. Each
line holds the chain, the order along it, the instance, its domain and
its cell. Latches are listed in their place and are told apart by their
cell. The shift simulation takes the chain lengths from this file.

4 scan_en tree
============================================================

``scan_en`` reaches every SCE pin of the flops and clock gates through
a tree of placed buffers, built at stitching. The functional
constraints hold ``scan_en`` constant, so repair leaves its net
unbuffered and would remove buffers from it. The buffers that placement
put on the net are taken out first, and the new buffers are marked
dont-touch.

The loads are split across the longer side of their bounding box until
a group fits one buffer, and each group is driven by a buffer at its
centre. The buffer is chosen by the spread of its group (width plus
height).

.. list-table:: scan_en tree rules
   :header-rows: 1

   * - Level
     - Loads per buffer
     - Buffer
   * - leaves
     - 20 SCE pins
     - ``buf_4`` under 200 um of spread, ``buf_8`` under 1000 um, else ``buf_16``
   * - trunk
     - 4 buffers
     - the same rule
   * - pin to root
     - 1
     - ``buf_8`` repeaters, at most 800 um apart

Buffers are named ``scan_en_buffer_L_I`` on net ``scan_en_L_I`` (level
L, from 0 at the leaves), and repeaters ``scan_en_repeater_S`` on
``scan_en_trunk_S``. At placement the worst slew in the tree is 0.44 ns
at an SCE pin, against the 0.5 ns limit of the constraints.

5 Timing
============================================================

In the shift mode all four clocks run at 40 ns as one group, and every
scan hop is timed, lock-up latches included. Most hops run from Q
straight to SCD, so hold must be repaired in this mode.

In the functional mode ``scan_en`` is 0, so no path into an SCD pin is
ever selected. The hops at lock-up latches cross between clocks that
are not related (``cfg_clk`` to ``rx_clk`` and ``rx_clk`` to
``tx_clk``), so the functional constraints must cover them with an
exception. Without one they are timed against unrelated edges and fail
by several nanoseconds.

6 Sign-off entries
============================================================

Scan is compared in the functional mode only, with the test inputs held
at 0. The scan ports are added or rewired in the layout, so the scan
outputs are not compared.

.. code-block:: toml

   [[inserted]]
   hold   = { scan_en = 0, scan_mode = 0 }
   ports  = ["scan_in*", "scan_out*"]
   stage  = "layout"
   reason = "scan flops, chains and lock-up latches are added in the layout; the RTL ties the scan outputs low"

   [[allow]]
   what   = "latch"
   names  = ["scan_lockup_*"]
   reason = "lock-up latches where a scan chain changes clock domain"

The shift mode needs one crossing entry of its own. The reset pins
reach the flops around their synchronizers while ``scan_mode`` is 1,
so the reset entry of the functional mode does not hold there.

.. code-block:: toml

   [[crossing]]
   scheme = "other"
   from   = ["core_rst_n", "cfg_rst_n", "rx_rst_n", "tx_rst_n"]
   modes  = ["shift"]
   reason = "scan_mode bypasses the reset synchronizers during test, and all clocks run as one synchronous group"

The lock-up latches need no crossing entry. In the shift mode their
clocks form one synchronous group, and in the functional mode the
held ``scan_en`` blocks every scan path.

7 Checks
============================================================

7.1 Chain check
------------------------------------------------------------

``scripts/check_scan.tcl`` reads a placed or routed layout (``.odb`` or
``.def``, named by ``SCAN_LAYOUT``) in the place-and-route tool and
traces every chain from ``scan_in[i]`` through SCD and Q, latches and
any buffers, to ``scan_out[i]``. It prints a FAIL line and exits with
1 when any of the rules below is broken.

.. list-table:: Chain check rules
   :header-rows: 1

   * - Rule
     - Limit
   * - chains from ``scan_in`` to ``scan_out``
     - exactly 8, none broken, forked or inverting
   * - chain lengths
     - longest at most 1.05 times the shortest
   * - flops on no chain
     - none but synchronizer first stages
   * - synchronizer first stages on a chain
     - none
   * - change of domain
     - a lock-up latch between, clocked by the launching domain
   * - canceller rings
     - one stretch each, in ring order
   * - ``scan_en``
     - reaches every SCE pin uninverted, at most 32 loads per net

The check is run with the place-and-route command of the tool include
(``PNR_RUN`` in ``tools/tools.mk``):

.. code-block:: sh

   SCAN_LAYOUT=build/flow/2_place.odb $PNR_RUN scripts/check_scan.tcl

``tests/cases/scan_bad_cases.sh`` makes two damaged copies of a layout
with ``tests/cases/scan_damage.tcl`` (one link cut in the middle of a
chain, one lock-up latch bridged and removed) and passes only if the
check fails on both.

7.2 Shift simulation
------------------------------------------------------------

``tb/scan_shift_tb.sv`` runs the stitched netlist with the kit's cell
models and the SRAM models in ``tb/macros``. It holds ``scan_mode`` and
``scan_en`` at 1, clocks all four clock pins together at 25 MHz, and
shifts a pseudo-random word of chain length plus 8 bits into every
chain. Zeros follow until the whole word has come out, and every bit on
every ``scan_out`` is compared. The 8 extra bits show a chain one flop
longer or shorter than listed. The lengths come from plusargs
(``+scan_lengthN=LENGTH``) that ``scripts/run_scan_shift.sh`` counts
from the chain list.

.. code-block:: sh

   scripts/run_scan_shift.sh --netlist build/flow/2_place.v --chains build/flow/scan_chains.txt
   scripts/run_scan_shift.sh --wrong-length    # chain 0 listed one flop too long, must fail

7.3 Results
------------------------------------------------------------

The results on the placed layout of the current netlist are given in
the table below. The netlist still has stand-ins for some units, so the
counts will change.

.. list-table:: Scan results at placement
   :header-rows: 1

   * - Item
     - Result
   * - scan flops
     - 12,888 (12,444 ``core_clk``, 110 ``cfg_clk``, 313 ``rx_clk``, 21 ``tx_clk``)
   * - excluded synchronizer first stages
     - 35
   * - chain lengths
     - 1,611 flops each
   * - lock-up latches
     - 3, all in chain 7
   * - canceller rings in ring order
     - 48
   * - chain check
     - passes, and fails on both damaged copies
   * - shift simulation
     - every bit of every chain intact, and fails with a wrong length
