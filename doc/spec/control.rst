Control, clocks and resets
==========================

Control runs on the 50 MHz oscillator and stays up whatever happens to the
crossing clock. It holds the configuration, serves the SPI port, sequences the
resets of the three fast domains, watches the clocks and keeps the crossing
counters. A small endpoint in the processing clock (``ctrl_proc``) carries the
configuration shadow, the bus bridge slave, the crossing counter and the event
counters. The register map and the SPI frame are in ``doc/interface.rst``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Users
   * - ``clk_bx_i``
     - 40 MHz
     - timing pair on U16/T17, right PLL reference
     - right PLL only
   * - ``clk_fe``
     - 40 MHz
     - right PLL CLKOS2 (VCO 480 MHz, divide 12)
     - front-end clock outputs, left PLL reference, crossing phase mark
   * - ``clk_proc``
     - 80 MHz
     - right PLL CLKOS (divide 6)
     - data path, ``ctrl_proc``, spy buffers
   * - ``eclk_r``, ``eclk_l``
     - 240 MHz
     - CLKOP of each PLL (divide 2) through ECLKSYNCB
     - IDDRX2F, ODDRX2F
   * - ``sclk_r``, ``sclk_l``
     - 120 MHz
     - CLKDIVF (DIV 2.0) of each edge clock
     - link receivers, output framer (right), ``bx_link``
   * - ``clk_ctrl``
     - 50 MHz
     - oscillator on B11
     - SPI, registers, monitor, reset sequencer

Both PLLs use the CLKOP feedback path with a feedback divider of 6. The left
PLL is referenced from ``clk_fe`` through the primary clock network, because an
edge clock can only be driven from its own side. The processing clock and both
link clocks are therefore frequency locked to the crossing (2 and 3 cycles per
crossing), but their phases are not fixed against each other. Every crossing
between them is treated as asynchronous.

Crossing counters
-----------------

``bx`` and ``ph`` are kept in the processing clock as one triplicated register.
``ph`` is 0 in the first and 1 in the second cycle of a crossing, and ``bx``
advances when ``ph`` is 1. The first cycle of a crossing is the one that starts
on the crossing edge of ``clk_fe``. After a reset or a reload request the
counter is unloaded. It loads in the second cycle of the first crossing in
which the reference lane is locked and presents a front-end count:

``bx = fe_count + latency + 1``

which is the value for the next cycle, the first of the following crossing.
``latency`` is the reference lane's latency in crossings (BX_LOAD bits 10:8,
default 4). It is the crossing whose second cycle first shows a word in
``fe_count``, less that word's count, and must be 0 to 6 by the lane-latency
bound of the specification. With the default and a lane of no extra delay the
board count equals the front ends' own count (see the latency table below).

A lane agrees when it is locked and ``bx - fe_count`` (modulo 4096) was 0 to 6
in the cycle in which its count last changed. The difference is judged only in
that cycle, because a count that changes in the second cycle of a crossing
reads one more in the next cycle, before its next count arrives. A difference
above 7 in any cycle means that the count has stopped, and the lane then
disagrees at once. While the counter is unloaded no lane agrees, and each lane
is judged again at its first count after the load. The output is enabled when
the counter is loaded, the configuration shadow has arrived, and every lane of
LANE_MASK agrees. Until then the top level writes no frame into the output
framer, which sends the empty frame of every crossing with its usual crossing
field. The correlator and framer need no enable port for this.

Crossing phase
~~~~~~~~~~~~~~

The processing clock has two rising edges per crossing, and only the PLL's
40 MHz output ``clk_fe`` tells them apart. A register on ``clk_fe`` toggles
every crossing. Because ``clk_fe`` and ``clk_proc`` rise together, the toggle
is sampled on the falling edge of ``clk_proc``, 6.25 ns from either edge, and
then passes two rising-edge registers. Their outputs differ in exactly the
second cycle of each crossing, which is the expected ``ph``.

- While the counter is unloaded, ``ph`` follows the mark, so the load above
  falls in the true second cycle. Loading there, rather than in the first
  cycle after the count changes, keeps the load half a crossing away from the
  change when the lane has no extra delay (the table below).
- A loaded counter keeps its own phase. Four cycles in a row against a live
  mark unload it, which sets PROC_STICKY bit 5 and reloads it from the
  reference lane. One upset in the mark registers disturbs at most two cycles
  and does nothing.
- The mark is live when it changed within the last two cycles. After a reset
  the load waits until the mark is live, or until it has stayed still for
  seven cycles. Without a live mark (``clk_fe`` stopped, or not connected in a
  unit testbench) ``ph`` runs freely from the end of the reset, the load takes
  any cycle as ``bx = fe_count + latency + ph``, and the relation of ``ph`` to
  the crossing edge is not known.

``bx_link`` and ``ph_link`` (0 to 2) are kept in the right link clock, also
triplicated. The processing side sends ``bx`` in Gray code through two
registers per bit, and only once the counter is loaded. Otherwise the count
that runs from zero after a processing reset would give a clean increment, and
``bx_link`` would align to it for the cycles before the load. The link side waits for a clean increment (new value equal
to the old one plus one), since a reload changes many bits at once. It then
loads ``bx_link`` and runs freely, three link cycles per crossing. At every
later step it checks the synchronised value against its own count, allowing
one link cycle either way. A wrong value, or no step for six link cycles, drops
the alignment until the next clean increment. The bound is 37.5 to 45.8 ns from ``bx`` to ``bx_link`` over the
phases of the link clock, set by the Gray register, the
two synchroniser stages, the conversion register, one comparison register and
the sampling phase. With ``bx`` on the crossing edge and the two clocks rising
together, as the clock plan and the PLL models have them, it is exactly five
link cycles. ``bx_link`` is therefore two crossings less one link cycle behind
the crossing edge, and the top level adds two crossings before the output
framer (``LINK_LEAD`` in ``dtt_top``).

Latency to the pins
~~~~~~~~~~~~~~~~~~~

We follow crossing C from the front-end edge that starts it (time 0) to the
board count, and crossing T from the board count to its first output bit. The
figures are for a lane without extra delay and the clock phases of the
simulation models, in which ``clk_proc``, ``sclk_r`` and ``clk_fe`` all rise on
the timing-pair edge.

.. list-table:: Front-end edge to the board count
   :header-rows: 1

   * - Step
     - Time after the edge of C
     - Source
   * - word C on the lane, last bit ends
     - 25.0 ns
     - lane format, one 12-bit word per crossing
   * - ``fe_count`` in ``clk_proc`` shows C
     - 100.0 ns (first cycle of C + 4)
     - top-level simulation, lane 0
   * - second cycle of C + 4, counter loaded
     - 112.5 ns
     - ``ctrl_proc``, mark from ``clk_fe``
   * - ``bx`` = C + 4 + 1 from the edge of C + 5, equal to the front-end count
     - 125.0 ns
     - ``ctrl_proc``, ``latency`` 4

The receiver's own testbench gives 77 to 83 ns from the end of a word to
``fe_count`` (four link and three processing cycles, see the link receiver
section). In the top-level simulation the change falls on a processing edge
75 ns after the end of the word, which is the crossing edge of C + 4. The load
reads the count 12.5 ns later, so the change may come one processing cycle
earlier or later without moving ``bx``.

.. list-table:: Board count to the first output bit, frame of T
   :header-rows: 1

   * - Step
     - Time after the edge of T + 47
     - Source
   * - ``frame_valid`` in ``bx = T + 46``, ``ph`` 1, FIFO written
     - 0 ns
     - correlator schedule
   * - write pointer through two synchroniser stages
     - 16.7 ns
     - ``frame_fifo``, two link edges
   * - ``bx_link`` takes T + 46 in ``ph_link`` 0, five link cycles after
       ``bx`` took it
     - 16.7 ns
     - ``ctrl_bx_link``, top-level simulation
   * - framer sees ``bx_link + 2`` = T + 48 in ``ph_link`` 0, frame T chosen
     - 16.7 to 25.0 ns
     - ``dtt_top``, ``out_framer``
   * - ODDRX2F takes the first nibble, first bit on the pin
     - 25.0 ns, the edge of T + 48
     - ``out_framer``, one link cycle

The frame of crossing T therefore starts on the edge of T + 48. The frame FIFO
is read in the same link cycle in which its pointer has passed the second
synchroniser stage, so there is no spare link cycle on the board. In the
simulation the link clock comes one delta after the processing clock from the
CLKDIVF model, so the first stage already takes a pointer written on a common
edge, and the simulation has one link cycle in hand.

On the board the pad and ODDRX2F delays add to the output phase. If
``sclk_r`` rises one edge-clock period (4.17 ns) off the crossing edge, which
the CLKDIVF may do, the Gray synchroniser meets a common edge and the output
phase becomes 4.17 ns early or late. The frame then still lies within half a
crossing of its edge, and the FIFO still has its two stages.

Setting the reference latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency depends only on the reference lane's extra delay d (cable and
front-end output, beyond the zero-delay channel of the simulation). The count
change moves later by d, rounded up to processing edges, and the load reads it
in the second cycle of a crossing. So:

- d below 25 ns: latency 4 (the default)
- d from 25 to 50 ns: latency 5
- d from 50 to 75 ns: latency 6

We checked the rule with the top-level testbench on copies of the ``idle`` case
(not kept in the repository), lane 0 delayed in 5 ns steps from 5 to 55 ns and
each latency from 4 to 6 written to BX_LOAD. Only the setting above passed at
every step, and the two others failed with every frame one or two crossings
off. The steps lie between 20 and 25 ns and between 45 and 50 ns. A lane whose
delay is within a few nanoseconds of a step should not be the reference,
because its count changes close to the sampling edge. Every lane must also keep
``bx - fe_count`` within 0 to 6 to agree, which bounds the extra delay of any
lane in LANE_MASK at about 75 ns. Copies of the ``late_lane`` case (not kept)
with lane 11 delayed 58, 70, 71, 72 and 73 ns passed, and 74 ns failed with the
output disabled. The top-level cases other than ``late_reference_lane`` and
``late_lane`` run with zero delay and need no write to BX_LOAD.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Synchroniser
     - Bound
   * - pins, ``clk_ctrl``
     - SPI SCLK, CS_n, MOSI
     - two registers
     - SCLK at most 10 MHz
   * - ``clk_ctrl``, ``clk_proc``
     - configuration snapshot (69 bits)
     - four-phase handshake, request and acknowledge through two registers
     - data path below 20 ns
   * - ``clk_ctrl``, ``clk_proc``
     - bus bridge request (operation, address, data, table entry)
     - four-phase handshake as above
     - data path below 20 ns
   * - ``clk_proc``, ``clk_ctrl``
     - bus bridge read data (32 and 112 bits)
     - held from capture until the request falls, acknowledge through two registers
     - data path below 20 ns
   * - ``clk_fe``, ``clk_proc``
     - crossing phase mark (one toggle register)
     - falling-edge register, then two rising-edge registers
     - 6.25 ns less the skew between the two PLL outputs
   * - ``clk_proc``, ``sclk_r``
     - ``bx`` in Gray code
     - two registers per bit
     - skew between bits below 8 ns
   * - ``sclk_r``, ``clk_proc``
     - framer event counts, 3-bit Gray per event
     - two registers per bit
     - skew between bits below 12 ns
   * - ``clk_proc``, ``sclk_r``, ``clk_ctrl``
     - output enabled, ``bx_link`` aligned
     - two registers
     - single bits
   * - PLLs and fast clocks, ``clk_ctrl``
     - lock, each fast clock divided by 16
     - two registers
     - divided clocks toggle at 7.5 MHz or less
   * - ``clk_ctrl``, each fast domain
     - resets
     - asynchronous assertion, release through three registers per copy
     - release within four cycles of the domain's clock
   * - link clocks, ``clk_proc``
     - lane FIFOs, realign and ECC injection requests
     - see the link receiver section
     -
   * - ``clk_proc``, ``sclk_r``
     - frame FIFO
     - see the output framer section
     -

In every handshake the sender holds its data still from one control cycle
before the request rises until the acknowledge has fallen, so the receiver
samples settled data two synchroniser stages after the request. A data path
shorter than one control period (20 ns) is therefore enough. The routed
cross-domain delays of the out-of-context run below are at most 3.66 ns
(``clk_ctrl`` to ``clk_proc``, into the configuration shadow). They were read
from the nextpnr log by hand, since the LPF has no per-path maximum-delay
constraint.

Every request, acknowledge, toggle, Gray count and reset request leaves a
flip-flop, or the vote of the three copies of one triplicated flip-flop, with
no other gate before the first register of the receiving clock. A decode of
several state bits can pass through a state that neither side meant when the
bits change together and arrive over different routes, and the receiver can
take that pulse as a request. The handshake requests are therefore bits of
their triplicated state registers (``req`` in the configuration loop and the
bridge master), set from the next state. The processing reset and the right
link reset each have their own two-register chain in front of the framer event
synchroniser, and the two chains are joined only in the processing clock. Only
the registers that take held data may have logic in front of them: the
configuration shadow, the bridge request fields and table data in ``ctrl_proc``,
and the read data and table data in ``ctrl_regs``.

``tb/unit/ctrl/check_crossings.py`` checks these rules on the design that yosys
elaborates (``read_slang``, ``proc``, ``flatten``, ``techmap``). It traces the
data, enable and asynchronous reset inputs of every flip-flop and memory back
through gates to flip-flops, and fails on every input that has a flip-flop of
another clock behind a gate. A vote passes when its only sources are the three
copies of one register bit and it computes two of three. A held-data register
passes by name, and a name that matches no crossing fails, so the list cannot
go stale. Inputs of the unit and device primitives have no known clock and are
not judged.

Event counters
--------------

Each of the 186 event bits has a free-running 8-bit count in the processing
clock, and a sweep moves the counts into 32-bit saturating counters held in
one EBR pair (256 words of 47 bits with SECDED). The sweep visits one counter
per cycle in index order, so each counter is visited every 186 cycles. A
register read takes the RAM port for one cycle and holds the sweep back by
one.

The counts are 8-bit LFSRs rather than binary counters, because a step then
costs one LUT and no carry chain. A step shifts the count towards bit 7 and
enters the inverted XOR of bits 7, 5, 4 and 3 as bit 0 (x^8 + x^6 + x^5 +
x^4 + 1, ``event_step`` in ``ctrl_pkg``). A count is zero after reset and runs
through 255 states without reaching all ones, and a framer count can take up
to three steps in one cycle. At each visit a table turns the count into its
step number (0 to 254), which the RAM keeps beside the counter. The counter
grows by the difference between the new and the stored step number, modulo
255, so at most 254 events may fall between two visits of one counter. A
single-bit event gives at most 186 and a framer event at most 93 (one per
crossing).

.. list-table:: Sweep of one counter
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - RAM read, 32 to 1 selection of the count
   * - 1
     - 6 to 1 selection, RAM output registered
   * - 2
     - SECDED decode, step number from the table
   * - 3
     - difference modulo 255, addition with saturation
   * - 4
     - encoding and write-back

A register read issued in cycle 0 has its data in cycle 3. The EBR leaves a
read of the word that is written in the same cycle undefined, so no bypass is
built around it. When a register read meets the write-back of its own counter,
the pipeline returns the count that the write replaces from a register, which
is the older value of the interface's collision table, and suppresses the
read's ECC flags.

Spy buffers
-----------

The spy buffers (``spy_top``) capture accepted hits, fitted segments and sent
frames in the processing clock. Each channel is a ring in EBR, whose entries
hold one to three 64-bit words with 8 SECDED check bits each (formats in
``doc/interface.rst``). A channel writes one entry in every cycle in which its
input is valid and its SPY_ENABLE bit is set.

.. list-table::
   :header-rows: 1

   * - Channel
     - Entries
     - Words per entry
     - EBRs
   * - hits, per superlayer
     - 1024
     - 1
     - 4
   * - segments, per superlayer
     - 512
     - 3
     - 6
   * - frames
     - 512
     - 2
     - 4

One decoder serves all channels. A read request (``rd_req``, one cycle) gives
its 32-bit half in the third cycle after it, and ``ctrl_proc`` samples it in
the fourteenth. ``rd_data`` then holds until the next read.

.. list-table:: Read of one half word
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - request, EBR read of the addressed channel
   * - 1
     - the addressed word of the EBR outputs selected and registered
   * - 2
     - SECDED decode and half selection
   * - 3
     - ``rd_data`` valid, corrected or uncorrectable pulse

The EBR leaves a read of the entry that is written in the same cycle
undefined. A read whose entry equals its channel's write pointer while that
channel writes is therefore served from the write side, with the half of the
entry being written and no ECC flag. A read thus returns its entry as written
up to and including the cycle of its request. Here and in the event counters
we take the write itself to be unaffected by a read of the same word, which
has not been checked against the device documentation or on a board.

Size and timing
---------------

``ctrl_top`` and ``spy_top`` were each synthesised and placed alone, with
seed 1 and every clock a third above its frequency:

.. code-block:: sh

   flow/synth.sh ctrl_top build/ctrl
   flow/ooc.sh build/ctrl build/ctrl/ooc ctrl_top
   flow/synth.sh spy_top build/spy
   flow/ooc.sh build/spy build/spy/ooc spy_top

``flow/ooc.sh`` runs ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static --seed 1`` with ``flow/ooc_clocks.py``, which
puts 107 MHz on ``clk`` and ``clk_proc``, 160 MHz on ``clk_link_r`` and
``clk_link_l``, 67 MHz on ``clk_ctrl`` and 53 MHz on ``clk_fe``. LUT4
equivalents count a CCU2C or a TRELLIS_DPR16X4 as two LUT4s, from the ``stat``
of ``flow/synth.sh``. The first column is the same flow at commit e730bf7. The
``ctrl_top`` rows of the second column were taken on 027d675 with the lane
agreement, clock monitor and clock crossing rules described in this section.
Without them 027d675 gives 5,169 LUT4 equivalents, 3,968 flip-flops and 121.3,
117.0 and 114.1 MHz for ``clk_proc`` on seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Now
     - Budget
   * - ``ctrl_top`` LUT4 equivalents (LUT4, CCU2C)
     - 6,425 (4,283, 1,071)
     - 5,328 (4,824, 252)
     - 5,500
   * - ``ctrl_top`` flip-flops
     - 4,081
     - 3,979
     - 4,000
   * - ``ctrl_top`` EBRs
     - 2
     - 2
     -
   * - ``ctrl_top`` ``clk_proc``
     - 130.7 MHz
     - 115.9 MHz
     - 107 MHz
   * - ``ctrl_top`` ``clk_link_r``, ``clk_link_l``
     - 179.2, 648.5 MHz
     - 171.0, 612.0 MHz
     - 160 MHz
   * - ``ctrl_top`` ``clk_ctrl``, ``clk_fe``
     - 131.7, 1154.7 MHz
     - 117.3, 969.0 MHz
     - 67, 53 MHz
   * - ``spy_top`` LUT4 equivalents (LUT4, CCU2C)
     - 3,530 (3,474, 28)
     - 1,958 (1,908, 25)
     - 2,500
   * - ``spy_top`` flip-flops
     - 1,584
     - 248
     - 1,600
   * - ``spy_top`` EBRs
     - 24
     - 24
     - 24
   * - ``spy_top`` ``clk``
     - 76.0 MHz
     - 126.7 MHz
     - 107 MHz

The area came from four places:

- The event counts were binary 8-bit counters with 744 CCU2Cs between them.
  As LFSRs they take one LUT each, and the step-number table about 180 LUT4s.
- Yosys wraps an inferred RAM whose read and write ports share a clock in
  logic that emulates read-before-write, because the pseudo dual-port EBR
  does not define a read of the word being written. This took 104 flip-flops
  in the counters and most of the 1,584 flip-flops of the spy buffers, with a
  72-bit multiplexer behind every spy RAM word. Both blocks now declare their
  memories with ``no_rw_check`` and handle the one collision that matters in
  their own pipelines (see the two sections above).
- The spy buffers had one 64-bit decoder per channel. One decoder now serves
  all five channels, and the bx part of the check bits is encoded once for
  the five words that carry it.
- Each of the 16 lane agreement tests used a carry chain for ``bx -
  fe_count`` and a second one for the bound, and the bound is now tested on
  the bits of the difference (80 CCU2Cs fewer). The 12-bit comparison that
  finds each lane's count change adds about 160 LUT4s back.

The counter sweep selects the visited count in 6 groups of 32 rather than 12
groups of 16, which halves the register between its two steps. What remains
largest in ``ctrl_top`` is this selection of one of 186 counts (about 750
LUT4s at one LUT4 per two input bits), the three triplicated 69-bit
configuration registers with their votes, load multiplexers and disagreement
detection, and the register read multiplexers.

The 76.0 MHz path of the spy buffers ran from an EBR output (4.26 ns clock to
output) through the emulation multiplexer and the decoder into the read data
register. The EBR output now passes a two-level one-hot selection into a
register, and the decoder has a cycle of its own (123.5 and 125.7 MHz on seeds
2 and 3).

The slowest ``clk_proc`` path of ``ctrl_top`` (8.63 ns on seed 1) runs from
the configuration shadow's reference lane through the lane selection and the
load adder into the crossing counter. Seeds 2 and 3 of the same netlist give
110.0 and 121.2 MHz for ``clk_proc`` and 173.9 and 182.3 MHz for
``clk_link_r``, so ``clk_proc`` keeps 3 to 13 % over its target. The ``bx_link``
alignment check compares the voted count with one registered value, already
chosen for the next phase, rather than selecting between two compares by the
voted phase, to keep the adder out of the voted loop.

The mark path from ``clk_fe`` to the falling edge of ``clk_proc`` is 0.94 ns
routed, against the 6.25 ns it has.

Resets
------

Every domain has one reset that is asserted asynchronously and released
synchronously. Each domain has three synchronisers, one for each copy of its
triplicated registers (``rst_*_tmr[2:0]``), so an upset synchroniser resets one
copy only, and the vote restores it. A voted reset (``rst_*``) serves the
unprotected logic. It is asserted at once by any two requests and released by
a register that follows the vote of the three synchronisers.

The requests come from three registers per domain in the control clock. A soft
reset (CONTROL bits 0 to 2) holds its domain's request for 255 control cycles
(5.1 us), which is 408 processing cycles. The clock monitor holds all three
fast domains while the clocks are lost. Control itself is reset only at power
up, by three 4-bit counters that start from their configuration value and
release after 15 cycles.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Reset
     - Kept
     - After release
   * - processing (CONTROL 0)
     - vote generators, histograms, segment finders, correlator, spy write
       pointers, crossing counter, lane agreement, event counts (events of the
       first sweep after release are not counted), PROC_STICKY, bridge slave,
       configuration shadow (defaults until the next snapshot), processing
       side of every lane FIFO, both sides of the frame FIFO
     - lane alignment, link logic, counter and spy contents, control
     - control issues a histogram clear sweep, the counter reloads from the
       reference lane without setting any PROC_STICKY bit, ``bx_link``
       realigns on the next clean increment, and the output is enabled once
       the lanes agree
   * - right link (CONTROL 1)
     - link receivers 8 to 15 (alignment restarts), output framer link side,
       both sides of the frame FIFO, ``bx_link``, framer event counts
     - processing logic, left lanes, control
     - lanes relock, ``bx_link`` aligns within two crossings, and no frame
       leaves before that alignment
   * - left link (CONTROL 2)
     - link receivers 0 to 7 (alignment restarts)
     - everything else
     - lanes relock

Both sides of every dual-clock FIFO are reset together. ``link_fifo`` and
``frame_fifo`` take the resets of both of their clocks and reset their own two
sides when either is asserted. ``ctrl_evt_cross`` does the same for the framer event counts.

No port accepts a transfer while the logic behind it is in reset:

- The SPI slave ignores a frame that began before control left reset, until
  CS_n goes high.
- The bus bridge refuses processing-side accesses while the processing reset is
  requested. Reads return zero and set STICKY bit 1. An access accepted just
  after the request drops waits in the handshake until the domain has left
  reset. The unit testbench hits the first control cycle after the end of a
  processing reset in this way.
- The configuration loop waits with its request high while the processing
  acknowledge is held low by reset.
- The pulse, table and read outputs of ``ctrl_proc`` are registers cleared by
  its reset, and spy writes are blocked in reset.

Protected state
---------------

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Bits
   * - configuration registers, snapshot and shadow
     - control, control, processing
     - 69 each
   * - SPI frame state (armed, bit count, command)
     - control
     - 9
   * - bus bridge master and slave, configuration loop
     - control, processing
     - 10, 6, 3
   * - clock monitor (locks seen, state, good windows, wait count)
     - control
     - 15
   * - soft reset stretch and request registers
     - control
     - 24, 3 per copy
   * - reconfiguration request
     - control
     - 1
   * - crossing counters ``bx``/``ph`` with load flag and phase slip count,
       ``bx_link``/``ph_link``
     - processing, right link
     - 16, 18
   * - event counter sweep pointer, clear count and resync count
     - processing
     - 24

Every copy is a ``tmr_copy`` instance with keep attributes and its own reset
net. The following state in control is not triplicated, with the effect of an
upset:

- SPI shift registers and bridge payload: one access returns or writes a wrong
  value.
- Table staging registers: a wrong table word, caught by the read-back.
- Sticky flags, activity counters and lane agreement flags: a wrong status bit
  until the next update (at most one activity window or one crossing).
- Event counts and the counter pipeline: one counter is off by up to 254. An
  upset that leaves an event count in the all-ones state, which the LFSR never
  leaves, makes that counter read as saturated and sets PROC_STICKY bit 1 at
  every visit until the next processing reset.
- Crossing phase mark and its quiet count: at most two cycles of a wrong mark,
  which the four-cycle slip rule ignores.
- Event counter and spy RAMs carry SECDED (extended Hamming over 40 and 64 data
  bits). A counter word holds the 32-bit count and the step number of the
  event count seen at the last visit. A counter read as uncorrectable is set
  to all ones.

Clock loss and return
---------------------

The monitor samples both PLL lock outputs and the three fast clocks, each
divided by 16, in the control clock. A window is 1024 control cycles
(20.48 us). A window is good when both locks stayed high and each clock gave
its expected number of rising edges within 12% (102 for 80 MHz, 154 for
120 MHz). Lock loss is acted on at once, and a bad window at its end.

On loss, the monitor holds the processing and both link domains in reset,
clears status pin 0, sets STICKY bit 0 and STATUS bits 5:4 to zero. Control and
the SPI port keep working, and processing-side accesses are refused. On
return, it waits for 16 good windows in a row, releases the resets, waits 128
control cycles and then sends one pulse that realigns every lane, starts the
histogram clear sweep and unloads the crossing counter. Power-up takes the
same path.

STICKY bit 0 is set by every loss that follows a return. The monitor keeps
whether both locks were high in the last cycle, so a lock that falls sets the
bit in any state, also while the good windows are counted and during the
128-cycle wait. A bad window sets it once a good window has been counted or
the domains have been released. A bad window before that belongs to the loss
that is still going on and sets nothing new, so a STICKY write during a loss
clears bit 0 for good once the locks are low. Power-up sets no bit, because
the locks are taken as low before the first control cycle.

.. list-table:: Time from the clock's return to the first enabled frame
   :header-rows: 1

   * - Step
     - Time
   * - PLL lock after the timing pair returns
     - 15 ms (assumed, not measured)
   * - 16 good windows
     - 0.33 ms
   * - release and settle, 128 control cycles
     - 2.6 us
   * - lane realignment (link receiver section)
     - 10 ms (assumed)
   * - histogram clear sweep (histogram section), in parallel with realignment
     - below 0.1 ms
   * - crossing counter load and lane agreement
     - two crossings after the reference lane locks
   * - total
     - about 25.4 ms, within the required 100 ms

Loss is detected within 60 ns of lock falling, or within two windows (41 us)
if a clock stops while lock stays high.

Pins, registers and frames during the loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules above leave most pins and fields open while the clock is away. We
fix them as the held resets leave them, so none needs logic of its own.

- Frames. The frame of the last crossing whose edge arrived leaves complete,
  because the PLL finishes that period. The right link reset then holds the
  output lanes and the forwarded clock low, within 1 us of the last edge in
  the simulation models. They stay low after the return until ``bx_link`` has
  aligned again, and the first frame then carries its own crossing
  (``bx - 48``). From that frame on one frame leaves every crossing, empty
  until the output is enabled.
- Front-end clocks. ``fe_clk_o`` carry the right PLL's 40 MHz output and are
  not gated. While the PLL is unlocked they carry no defined clock (the model
  stops them low), and they run at 40 MHz again before status pin 0 rises.
  Front ends should not count their edges while that pin is low.
- Status pins. Pin 0 is low from the loss until 129 control cycles after the
  release. Pin 1 falls within a few control cycles of the loss, since the
  processing reset clears the output enable. Pin 2 rises with STICKY bit 0 and
  stays high until STICKY is cleared. The heartbeat on pin 3 runs on.
- STATUS reads 0x700 once one window has ended after the loss. Bits 10:8 are
  set and every other bit is clear, except bit 11 while an access is queued.
  Bits 2 and 3 follow the locks, and bit 1 clears at the end of the first
  window without the clocks.
- A processing-side access is refused throughout the loss, as during a soft
  reset (reads return zero and set STICKY bit 1). One arriving in the first
  control cycle after the release is carried out once the domain has left
  reset. The event counter RAM keeps its counts, as through a processing
  reset.
- After recovery PROC_STICKY reads 0x20, because the recovery pulse reloads
  the crossing counter.
- The reconfiguration output does not change with the loss. A keyed request
  during the loss drives it low as at any other time.

In the top-level cases ``clock_loss`` and ``clock_loss_reconfig`` the timing
pair stops for 150 us. The PLL models lock about ten reference edges after
the return, so the simulated recovery is set by the 16 windows and the lane
sweep. With ``build/tb/obj_top/tb_dtt tests/cases/clock_loss --pins`` status
pin 0 fell 74 ns and pin 1 134 ns after the first missing edge. Pin 0 rose
again 333.4 us and pin 1 460.7 us after the return, and the first frame with
the output enabled left 460.7 us after it. On the device the recovery is set
by the assumed lock and realignment times of the table above.

Golden image and flash layout
-----------------------------

The golden image (``dtt_golden``) is a control-only build that the device
loads when the operational image does not configure. It lets the slow-control
chip read the board's status and request a reload. It has exactly the ports of
``dtt_top``, so ``constraints/dtt.lpf`` applies unchanged, and it is built from
the control units: the power-on reset, ``ctrl_spi``, ``ctrl_clk_mon`` with
both PLLs and their edge and link clocks, and a small register file
(``golden_regs``). There is no data path.

Registers
~~~~~~~~~

The SPI frame and timing are those of the operational image. Only the
registers below exist. Every other address reads zero and ignores writes, and a
read from 0x0100 upwards, where the processing side would answer, also sets
STICKY bit 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Golden image
   * - 0x0000
     - ID
     - 0x44545400, version byte 0x00
   * - 0x0001
     - CONTROL
     - bit 7 clears STICKY, bit 8 with key 0xB007 requests reconfiguration,
       other bits are ignored
   * - 0x0002
     - STATUS
     - bits 5:0 as in the operational image, bits 11:6 read zero
   * - 0x0003
     - STICKY
     - W1C, bit 0 clock or lock loss, bit 1 processing-side read, bit 2 copy
       disagreement

The clock monitor runs as in the operational image, with the same windows and
thresholds. It has no domain to hold or release, so STATUS bits 5:0 only
report whether the timing pair and both PLLs are present. The reconfiguration
request, the SPI frame state and the monitor state are triplicated, each copy
with its own reset net.

Outputs
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Golden image
   * - ``lane_o``, ``clk_o``
     - held low, as the framer leaves them with no frame to send
   * - ``fe_clk_o``
     - 40 MHz from the right PLL through ODDRX1F, as in the operational image
   * - ``status_o``
     - pin 0 clocks good, pin 1 low, pin 2 any STICKY bit, pin 3 heartbeat
   * - ``reconfig_n_o``
     - high until a reconfiguration is requested
   * - ``spi_miso_o``
     - as in the operational image
   * - ``lane_i``
     - inputs with their LVDS buffers placed, not read

The front-end clocks keep running because the front ends then keep their
crossing count through a stay in the golden image, and the operational image
finds them as it left them. When the right PLL loses lock they behave as in
the operational image.

The LPF's PLL and edge clock constraints need the same clock nets, so the
PLLs, ECLKSYNCB and CLKDIVF cells are copied from ``dtt_top``. With no I/O
logic behind them, the packer puts both ECLKSYNCB cells on one site and the
left PLL on the right side. ``dtt_golden`` therefore places the left PLL
(``X2/Y94/EHXPLL_LL``), the right edge clock (``X126/Y47/ECLKSYNC0_BK3``) and
the left edge clock (``X0/Y46/ECLKSYNC0_BK7``) through ``BEL`` attributes.

Flash layout
~~~~~~~~~~~~

The configuration flash is 128 Mbit. ``flow/flash.sh`` assembles it with
``ecpmulti`` and ``flow/check_flash.py`` checks it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Contents
     - Boot address
   * - 0x000000
     - operational image, loaded at power-up
     - 0x000000
   * - 0x400000
     - golden image
     - 0x000000
   * - 0xC00000
     - spare sector for board data, left erased
     -
   * - 0xFFFF00
     - jump table to 0x400000
     -

The device loads the image at offset 0 at power-up and at every reload whose
boot address is 0. If that image does not configure, it reads the jump table
in the last 256 bytes of the flash and loads the golden image. This is the
dual-boot layout that ``ecpmulti`` writes: its first input goes to offset 0,
the image given with ``--golden`` to ``--goldenaddr``, which cannot be 0, and
the jump table to the end of the flash. The golden image is therefore not at
offset 0. The fallback is taken from the tool and has not been seen on a
device.

Both boot addresses point at the operational image, so a reload requested
through ``reconfig_n_o`` (CONTROL bit 8 with key 0xB007, held low until the
device reconfigures) boots the operational image from either image. Boot
addresses are in 64 KiB units and are set by ``ecppack --bootaddr``, which also
enables multi-boot. Each image carries its ID register value as USERCODE
(0x44545401 operational, 0x44545400 golden), which the check reads to tell the
images apart.

An uncompressed bitstream of the device is 1,927,725 bytes and
``ecpmulti`` puts 256 erased bytes before each one, so an image fills 46% of
its 4 MiB region.

Two steps of ``flow/flash.sh`` work around the tool:

- ``ecpmulti`` sets the boot address of each input to the next one, which
  would send a reload of the operational image to the golden image. The
  operational bitstream is written back over its region as ``ecppack`` made
  it. ``ecpmulti`` writes every other bit the same as ``ecppack``, so the two
  regions equal their bitstream files byte for byte.
- ``ecpmulti`` of Trellis 1.4-12-ge821bcb aborts (``std::out_of_range``) when
  ``--golden`` is given without a further ``--address``. The jump table is
  taken from a second run with one image more and written in the last 256
  bytes.

``flow/check_flash.py`` reads the flash image and both bitstreams. It fails
unless every point below holds:

- the flash is at most 16,777,216 bytes
- each region holds 256 erased bytes and then its bitstream byte for byte,
  and nothing else up to the next region
- the spare sector is erased
- the last 256 bytes hold a jump table to 0x400000
- the golden image's USERCODE is 0x44545400, and the operational image's is
  the board ID with a nonzero version byte
- both boot addresses, read from the flash with ``ecpunpack``, are 0x000000

The operational image cannot be assembled yet, because the full design does not
fit the device and ``make pnr`` gives no configuration. ``make flash`` stops
with a message when ``make pnr``'s output is missing. The check's own tests in
``flow/check_flash_negative.sh`` use a stand-in, the golden design packed
with the operational USERCODE and boot address
(``standin_operational.bit``). The check passes the stand-in image and
rejects:

- a stand-in whose boot address points at the golden image, so a requested
  reload would boot the golden image
- an image without the jump table
- an image 256 bytes over 128 Mbit
- the golden bitstream written 1 MiB early, into the operational region
- an operational bitstream longer than its region
- the golden image given as the operational one

The golden image was simulated once, with the PLL models, by a testbench that
is not kept in the repository. It read the ID, STATUS after 16 good windows,
STICKY bit 1 after a processing-side read and its clearing, refused a reload
with a wrong key, saw STATUS and STICKY bit 0 after the timing pair stopped,
and took the reload with key 0xB007. The golden image has no testbench in
``tb/``. Not checked: loading either image on a device, the fallback through
the jump table, and the reload through ``reconfig_n_o`` on the board.

Decisions for the specification
-------------------------------

These points were open in the specification or the unit ports and are fixed
here.

- The LVDS pins are written ``IO_TYPE=LVDS`` in the LPF, which is the device's
  2.5 V LVDS standard, because nextpnr knows no ``LVDS25`` type.
- Configuration defaults, which the model also uses: threshold 4, chi-square
  cut 256 u^2, pruning tolerance 48 u, match window 256 u (the reset values of
  the register map).
- ``realign``, ``clear_sweep`` and each bit of ``ecc_inject`` are one-cycle
  pulses in the processing clock. Bit 0 of ``ecc_inject`` asks for a single
  flip and bit 1 for a double flip.
- A table load writes both vote generators at once. ``tbl_addr`` is held from
  ``tbl_re`` until the next request, and ``tbl_rdata`` must be valid 14
  processing cycles after ``tbl_re``.
- Each ``evt`` bit is counted once per processing cycle in which it is high.
  The framer's two bits are in the right link clock.
- ``bx_link`` follows ``bx`` as stated above, and ``ph_link`` counts 0, 1, 2.
- ``ctrl_top`` and ``ctrl_proc`` take ``clk_fe`` as the crossing phase
  reference. The first cycle of a crossing (``ph`` 0) is the one that starts
  on its rising edge.
- The output framer gets ``bx_link`` plus two crossings from the top level,
  so that its ``ph_link`` 0 is the last link cycle before the crossing edge at
  the pins.
- Control keeps its own types in ``ctrl_pkg`` (configuration snapshot, bus
  operations, register addresses) rather than in ``dtt_pkg``.

Verification
------------

``tb/unit/ctrl/run.sh`` builds three testbenches with Verilator and runs the
clock crossing check on ``ctrl_top`` and ``dtt_golden``. It fails unless all
pass, and unless the check rejects the fixture
``tests/cases/ctrl_request_decode``, whose handshake request is decoded from a
voted two-bit state register. ``tb_ctrl`` runs the control block with the
processing and link clocks locked to a 25 ns crossing. It checks:

- power-up through the monitor, and a write started inside the power-on reset
  being ignored
- every configuration register (default, write, read-back, arrival in the
  processing clock)
- the crossing counter load, the output enable and its loss when a lane
  disagrees, ``bx_link`` alignment and lag
- a lane whose count changes in the second cycle of a crossing at a difference
  of 6 with its valid held high, which must keep the output enabled for 80
  crossings, and the same lane with its count stopped, which must disable it
- lane, spy and status registers through the bridge, with no sticky flag raised
- three event counters (lane, correlator, framer), counter clear, saturation,
  a corrected single-bit and an uncorrectable double-bit counter upset
- table load and read-back for both superlayers, and the ECC injection pulses
- a soft reset of each domain alone, including the histogram sweep after a
  processing reset
- reads swept cycle by cycle across the end of a processing reset, one of
  which lands in the first cycle after it
- an upset in one copy of the configuration, outvoted and flagged
- clock loss and return, a lock lost again while the good windows are
  counted after a STICKY write, which must set STICKY bit 0 again, and the
  reconfiguration key

``tb_spy`` writes hits, a segment and frames into the spy buffers and reads
them back, checks the pointers, freeze and wrap, and a corrected single-bit
and flagged double-bit upset. It also reads five words in consecutive cycles,
and reads a hit, a segment word and a frame word in the cycle that captures
their own entry, each of which must return the new entry without an ECC flag.

``tb_counters`` drives ``ctrl_counters`` alone. It checks:

- exact counts of all 186 counters after 5,000 cycles of random events, with
  one counter pulsed in every cycle (so its step numbers wrap) and the two
  framer counters taking two and three steps at once
- reads of one counter at twelve successive phases of the sweep, one of which
  meets the write-back of that counter, each returning the value stored
  before the cycle of the request
- an event count forced to the all-ones state, which must read as saturated
  and raise the uncorrectable flag

Each of these checks was seen to fail on a copy of the RTL with the matching
part removed (the older-value register loaded one cycle late, the modulo-255
correction dropped, the all-ones check dropped, the spy read bypass
disabled). In simulation the RAM returns the old word on a read-during-write,
so the counter check proves the held value but cannot show that the hardware
read is replaced.

``tb_ctrl`` drives ``clk_fe`` and raises the front-end count's valid in the
second cycle of each crossing, as the real receiver does with its level. It
measures the lag from ``bx`` to ``bx_link`` by sampling both counters 1 ps
after their clock edges, and finds 41,667 ps (five link cycles) in the normal
and the coverage build. After the clock loss ``clk_fe`` stays off, so the load
without a mark is still exercised.

The whole board, with the real units and the PLL models, runs in the
top-level testbench. The ``idle`` and ``review_noise_pair`` cases pass there
with every frame leaving in its own crossing (output phase 0 ps), and the
latency rule above was swept there. Four cases there cover the rules above:

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Checked
   * - ``late_reference_lane``
     - lane 3 64 ns late with 20 ps of jitter, BX_LOAD 0x603
     - BX_STATUS bits 18:16 set, LANE_STATUS 0xFFFFFFFF, status pins 0 and 1
       high, and PROC_STICKY bit 6 clear 1,200 crossings after it was cleared
   * - ``late_lane``
     - lane 11 64 ns late with 20 ps of jitter, default BX_LOAD
     - as above
   * - ``clock_loss_again_windows``
     - timing pair stopped for 150 us, STICKY cleared 20 us after the return,
       stopped again 100 us after the return for 30 us
     - STICKY bit 0 and status pin 2 after the second stop, then the recovery
       of ``clock_loss``
   * - ``clock_loss_again_release``
     - as above, the second stop 332 us after the return, in the release wait
       (STATUS bits 5:0 read 0x1E in a read started 329.2 us after the return)
     - as above

The second stop is written as ``stop <count> <crossings> <idle> again
<crossings after the return> <crossings>`` in ``setup.txt``, and ``again+<ps>``
times a line from the second return. The second stop must lie in the idle
crossings after the first, and the traffic resumes that much later.

Not yet checked: upsets in the other triplicated registers and in the mark
registers, ``bx_link`` with sampling jitter between the clocks (the testbench
phases are fixed), a ``sclk_r`` one edge-clock period off the crossing edge,
the output phase on the board, and a lane late by 57 to 75 ns with its delay
drifting across a processing edge. A glitch on a crossing cannot be shown in
the zero-delay simulation, so the crossings are held to the structural check,
which judges the elaborated design and not the routed netlist.
