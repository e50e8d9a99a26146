Histogram
=========

One histogram plane (``hist_plane``) serves each superlayer on ``clk_proc``.
It holds the 1024 words of the superlayer in 16 ways of 64 words. A way
(``hist_way``) is a 512 x 72 pseudo dual-port EBR pair with registered read and
its own read-modify-write pipeline, of which the low 64 addresses are used.
Votes and scan reads both pass through that pipeline, so a word is only ever
changed by the pipeline of its way, in issue order.

Ways w and w + 8 (w = 0 to 7) never read for the scan in the same cycle, and
they form bank w (``hist_bank``). The bank holds the vote queues of both ways, one per vote
port and way, and chooses the vote that each way issues, one cycle ahead. The
plane decodes the scan schedule from ``bx`` and ``ph`` and keeps the sweep
state machine. The schedule and the sweep state are triplicated.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``rst``
     - in
     - Data path reset. Clears the queues, pipeline valid bits, the ECC
       injection request and ``evt``. The EBR contents are kept. Votes
       presented during ``rst`` are ignored.
   * - ``rst_tmr``
     - in
     - One reset per copy of the schedule and sweep registers.
   * - ``bx``, ``ph``
     - in
     - Crossing count and phase. The cycle number is C = 2 bx + ph modulo
       8192. ``ph`` must toggle every cycle, and ``bx`` must step by one
       after ``ph = 1``.
   * - ``vote_valid[3:0]``, ``vote[3:0]``
     - in
     - Four vote ports of ``vote_t`` = {way[3:0], addr[5:0], turn,
       mask[63:0]}. There is no ready. Every word presented is taken into
       the queue of its port in its way, or dropped and counted (see Drops).
   * - ``scan_valid[15:0]``, ``scan[15:0]``
     - out
     - One scan word per way and cycle (see Scan).
   * - ``clear_sweep``
     - in
     - Pulse. Starts a sweep, flushes the vote queues and restarts a sweep in
       progress.
   * - ``sweep_busy``
     - out
     - High from the cycle after ``clear_sweep`` until the sweep has drained.
   * - ``ecc_inject``
     - in
     - Arms an error for the next vote write-back (see ECC).
   * - ``evt``
     - out
     - Event pulses (see Events).

Way mapping
-----------

A word holds one layer's flags for one slot group and one position group
``pg = b >> 3``, with bit ``32 i + 8 s + p`` for slot-in-group i, slope bin s
and bin ``8 pg + p``. Slot group G = t0[5:1] has its first crossing
t0g = t0 & ~1, and the ring turn is t0[6]. A word of group G, position group
pg and layer l lies in

``way = 8 ((pg[2:1] + G) mod 2) + ((4 pg[0] + l + 2 G + 3 pg[2:1]) mod 8)``

at address ``{G, pg[2]}``. Every way holds exactly two words of each group,
and the 64 addresses hold the 32 groups of the ring. The turn is not part of
the address. It enters the check bits.

Scan
----

The scan of the group from t0g starts at s = 2 t0g + 60, the cycle with
``bx = t0g + 30`` and ``ph = 0``. In cycle s + k (k = 0 to 3) the plane reads
position groups 2k and 2k + 1 of all four layers. These eight words lie in the
eight ways of half (k + G) mod 2, one in each, at address ``{G, k[1]}``. Way
``8 h + j`` then reads position group ``{k, v[2]}`` of layer ``v[1:0]`` with
``v = (j - 2 G - 3 k) mod 8``. A way therefore reads in every other cycle of a
group, and the halves swap at each group boundary, so a way is never busy for
more than two cycles in a row and has exactly two free cycles per group.

A scan read writes its word back as the zero word of the next turn. Its flags
leave on ``scan[w]`` three cycles after the read, in cycle s + 3 + k, with
``group_t0 = t0g``, ``pg`` and ``layer``. The next group's scan starts at
s + 4, so the words of consecutive groups follow without a gap.

Vote queues and issue
---------------------

A word presented on port p in cycle a is written at the end of a into queue p
of its way. Every way has four queues of 16 entries in distributed RAM, with
the address and turn (7 bits) in one memory, a copy of it for the entry behind
the head, and the mask in a third. A queue takes at most 15 words, because the
mask of a popped entry is read two cycles after the pop and its slot must not
be written before then.

The word ``{G, pg[2]}`` of way w is read in cycle k = 2 pg[2] + (G[0] ^ w[3])
of its group, so its read slot is the 8-bit number ``{turn, G, pg[2], G[0] ^
w[3]}``, and the slot of the current cycle is ``(C - 60) mod 256``. A vote is
kept while its read slot lies 0 to 127 cycles ahead of the current one, that
is after the read of the same word one ring earlier and not after its own
read. Each cycle, and for each way:

- every queue head outside that window is popped and dropped, without taking
  the way's cycle,
- a way that has no scan read issues the head of its four queues that is read
  first, the lower port on a tie.

The bank makes both decisions for cycle c + 1 in cycle c, from the entries
that will be the heads after the pops and pushes of cycle c. It registers the
pops, the one-hot winner and the candidates of the free way, and selects the
vote from these registers in cycle c + 1, so the EBR address follows them by
a few levels of logic. Every pair of heads is ordered
by the difference of their read slots alone, which gives the right order
while both lie in the window. The result is the same as deciding at the heads
in cycle c + 1, which is what ``model/dtt/waysim.py`` does.

A word handed over at the cutoff, h = s - 3, is issued at s - 2 when its way
has no other work, which is its way's free cycle for position groups 0 and 1
(the other half reads at s - 2). The vote's write lands at the end of s + 1
and is forwarded to the scan read at s from distance 2. Words of position
groups 2 to 7 are read one to three cycles later, and their ways are free at
s - 2 or s - 1 as well.

Drops
~~~~~

A dropped word is never written, so a flag can only be lost by a drop, and
every drop is counted.

.. list-table::
   :header-rows: 1

   * - Cause
     - Rule
     - Event
   * - late
     - the word is a queue head outside its window, because its way had no
       free cycle for it before the scan read of its word, or it was handed
       over after that read or more than 127 cycles before it
     - ``evt[0]``
   * - full
     - the queue of its port in its way held 15 words at the start of the
       cycle of the handover
     - ``evt[3]``
   * - sweep
     - the word was presented during ``clear_sweep`` or ``sweep_busy``
     - ``evt[6]``

``hist_way`` carries a simulation assertion that a vote is never issued to a
word whose scan read for the vote's turn has already been issued. It tracks
the scan reads themselves, independently of the read slot arithmetic. Each
scan read records the turn that its word belongs to until the next one. The
slot steps by one every cycle while bx counts, and in a cycle where it does
not (a load, reload or slip of bx, or a reset) every recorded turn is
cleared, because it belongs to the old count. A word is then checked again
from its next scan read, and a vote issued in that cycle is not checked.

Read-modify-write pipeline
--------------------------

An operation issued in cycle c moves through the stages below. Every operation
writes its word back. A vote writes it with its mask ORed in, and a scan
writes the zero word of the next turn.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - c
     - issue
     - the scan read or the registered vote of the bank, read address to the EBR
   * - c + 1
     - R
     - EBR output, syndrome ``check ^ secded64_check(data, turn)`` and the
       forwarded word, registered
   * - c + 2
     - D
     - correction, forwarding from M, OR of the mask read from the queue
   * - c + 3
     - M
     - ``secded64_check`` of the new word, EBR write at the end of the cycle,
       and the scan word on ``scan``

A read issued in cycle c sees every write made before the end of c - 1. The
EBR read of an address written on the same edge is undefined, and the memory
is declared so (``hist_ram``), because a defined collision makes synthesis add
a bypass register and multiplexer for all 72 bits.

Forwarding
~~~~~~~~~~

The writes of the three operations issued just before an operation are not
yet in the EBR when it reads, and all three are taken from the M register:

.. list-table::
   :header-rows: 1

   * - Distance in issue cycles
     - Source
     - Taken in
   * - 1
     - M
     - D, replaces the corrected word
   * - 2
     - M
     - R, replaces the EBR word
   * - 3
     - M, captured at issue
     - R, replaces the EBR word

The youngest source wins. There is no stall. A forwarded word is clean and
bypasses the correction with a zero syndrome. A forwarded scan write is the
zero word of the next turn. When the turn of a forwarded word differs from the
turn that the operation reads, the word is stale and is taken as zero, exactly
as a stale word from the EBR would be. Back-to-back votes to one word,
issued in consecutive free cycles of its way, therefore lose no flag.

The decoder (``hist_decode``) gives the result of ``secded64_decode`` from the
registered syndrome. Its ``kill`` input forces the data to zero when the word
is replaced from M, is a forwarded scan write or a stale forwarded word, or is
read by a scan during the sweep. With ``kill`` low it is proved equal to
``secded64_decode`` for every 73-bit input by a SAT check in the unit
testbench.

Clear sweep
-----------

The sweep uses no clear operations. Every scan read writes its word back as the
zero word of the next turn, whatever it read, so one ring of 32 scan periods
rewrites every word with the turn it needs.

``clear_sweep`` flushes the vote queues and starts the sweep. The sweep counts
the scan periods that start after ``clear_sweep`` and ends when the 34th
starts, so the 33 periods in between are scanned whole. The period beyond the
ring covers a first period that loses reads when ``clear_sweep`` follows the
end of a processing reset. Meanwhile the scan flags are forced to zero, ECC
events are masked and votes are dropped. ``sweep_busy`` stays high for one
more cycle, until the last scan read of the ring has passed D, and ``evt[4]``
pulses in the first cycle with ``sweep_busy`` low. ``sweep_busy`` is
therefore high for 134 to 137 cycles. Votes issued before ``clear_sweep`` land
before the scan read of their word, which falls in the sweep and wipes them.

The addresses 64 to 511 of every EBR are never used.

ECC
---

Every read from the EBR is checked with the read turn. A corrected word pulses
``evt[1]``. An uncorrectable word, which includes a word left from the previous
turn, is read as zero and pulses ``evt[2]``. A stale forwarded word also pulses
``evt[2]``. Reads superseded by forwarding and reads during the sweep raise no
event.

``ecc_inject`` arms a request that the next vote write-back in any way takes
(the lowest bank in a tie, and a bank has at most one vote in each stage). A
request seen in cycle t applies to the writes from cycle t + 1 on. Bit 0 alone
flips data bit 0, bit 1 flips data bits 0 and 1. The flip is applied on the
EBR write data only, so a read that is forwarded from that write still gets
the clean word.

Events
------

Each bit is the OR over the ways, or over the ports, for one cycle, so a count
of ``evt`` pulses counts cycles and not words. Bit 0 follows the drop by one
cycle, bit 3 the handover by two, bits 1 and 2 the D stage of their read by
two, and the others their cause by one.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - vote dropped, late
   * - 1
     - ECC corrected
   * - 2
     - ECC uncorrectable, stale turn included
   * - 3
     - vote dropped, queue full
   * - 4
     - sweep done
   * - 5
     - copies of the schedule or sweep registers disagree
   * - 6
     - vote dropped during the sweep
   * - 7
     - zero

Protected state and reset
-------------------------

The schedule register and the sweep state machine are ``tmr_reg`` instances on
``rst_tmr``.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - schedule
     - 10
     - k of the cycle, and the slot ``(C - 60) mod 256`` two cycles ahead
   * - sweep
     - 8
     - state, count of scan periods

The schedule is decoded from the next ``(bx, ph)`` and reloaded every cycle,
so it follows ``bx`` even after an upset of more than one copy. Each bank
registers the slot twice behind the voters, for its choice and for its ways,
and the sweep state once, so the voters are not in the issue path. The bank
copies carry ``keep``, because a single merged copy drives the push logic of
all 64 queues and its routing alone took 2.5 ns. They and the group on the
scan output are plain registers reloaded every cycle, and an upset of one
lasts one cycle.

``rst`` alone empties the queues and the pipeline. Operations in flight are
lost and words keep their last written value, so a sweep is needed after a
data path reset. A reset of ``rst_tmr`` alone during a sweep ends the sweep.

Bandwidth
---------

Each way makes one access per 80 MHz cycle, so 16 ways give 32 accesses per
crossing. The figures below are per superlayer and crossing at the design
background. The words per paired hit and the paired hits per crossing are the
first revision's model figures with words of two slots.

.. list-table::
   :header-rows: 1

   * - Load
     - Accesses per crossing
   * - Scan and clear, 32 words per group of 2 crossings
     - 16
   * - Votes, 6.85 words per paired hit at 0.70 paired hits per crossing
     - 4.8
   * - Total
     - 20.8 of 32 (65 %)

The scan takes exactly half of every way, so the ways have 16 free cycles per
crossing for votes against a mean of 4.8 (30 %). The four vote ports carry at
most 8 words per crossing, so the ports, and not the ways, bound the vote
rate. In ``model/dtt/waysim.py``, random streams of 2.4 words per cycle (4.8
per crossing) handed over 3 to 45 cycles before their scan start lose 0.05 to
0.06 % of their words as late (seeds 11 to 13, 20,000 cycles, the ``random``
stream without its deliberately late words), and the ``burst`` streams of 4
words per cycle to groups 3 to 14 cycles ahead lose 0.8 and 1.1 %. Every such
loss comes from a word that waits behind earlier work of its own way.

Model findings
--------------

Two Murphi models in ``formal/murphi/`` check the protocol. ``hist_bank.m``
treats the way as messages to the words of one group (3 votes, 2 words, two
vote queues of 2, one scan and a sweep), and a word raises an error on a vote
or scan of a turn it does not hold. A queue head outside its window is dropped,
and any head inside it may issue, which covers the choice of the one read
first. ``hist_rmw.m`` is the pipeline above cycle by cycle, with the three
forwarding distances, an EBR whose read on the edge of a write to the same
address is poisoned, 2 addresses, 3 votes, one scan and one stale word.
``hist_bank.m`` uses the abstraction that a vote lands in a word exactly when
it is issued.

They gave these decisions:

- The window is checked at the head, per word, in the cycle of issue. A vote
  for the next turn opens with the scan read of its own word, not with the
  start of its group's scan. Opening it with the scan start lets a vote for
  the next turn reach a word that its group's scan has not yet read, and that
  read wipes it (``hist_bank.m``). The ``next_turn`` case of the testbench
  sends such votes around the reads of their words.
- The sweep may end only when every scan read of its ring has left the
  pipeline. Ending it when the last read is issued lets a word be checked
  before it is rewritten (``hist_bank.m``).
- The write of the operation 3 cycles ahead lands on the edge of the read and
  must be forwarded. Without it the poisoned read is used (``hist_rmw.m``).
  The ``forward`` case of the testbench fails without it.

``formal/murphi/negative.sh`` undoes each of the three decisions in a copy of
its model and passes only when the copy fails with a counterexample.

The models leave out a ``clear_sweep`` in mid traffic (the bank model sweeps
only at start-up), more than one scan, more than one way, ECC errors other
than a stale turn, the full queue and the OR of events over ways.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
   * - ``hist_bank.m``
     - 72,222
     - 246,369
   * - ``hist_rmw.m``
     - 666,925
     - 1,538,012

Both figures come from ``make model`` (``formal/murphi/run.sh``) with rumur
2025.02.02, and each model finishes within a few seconds.

Verification
------------

``tb/unit/hist/run.sh`` builds the Verilator testbench and runs each case in
three steps. ``tb/unit/hist/stream.py make`` writes the vote stream and the
commands of the case, the testbench applies them in their cycles and dumps
every scan word with a flag set and every drop, and ``stream.py check``
replays the stream through ``model/dtt/waysim.py`` and compares word for word.
A scan word must carry exactly the OR of the masks of the words that the model
lands, in cycle s + 3 + k on the way that the mapping names, and the late and
full drops must equal the model's. The testbench itself checks the delivery
cycle and way of every scan word, the 32 words of every group, zero flags
during the sweep and the write order assertion.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``random``
     - 2.4 words per cycle for 6,000 cycles, 3 % of them handed over after
       the cutoff, seeds 11 to 13
   * - ``burst``
     - 4 words per cycle to groups 3 to 14 cycles ahead, seeds 14 and 15
   * - ``hot``
     - every port on two words of one group until the queues fill
   * - ``forward``
     - four ports on one word for one to four cycles up to the cutoff, every
       position group. Each forwarding distance must be taken.
   * - ``cutoff``
     - four words handed over exactly at the cutoff, then four one cycle
       later. Every word at the cutoff must land.
   * - ``next_turn``
     - votes for the next turn of the group in scan around the reads of their
       words
   * - ``ecc``
     - single and double error injection, a vote after a double error, and
       two stale words, one read by a vote first. Exactly one corrected and
       four uncorrectable events must be seen.
   * - ``sweep``
     - a sweep in mid traffic at each cycle k of the scan period, with votes
       during it. Each keeps ``sweep_busy`` high for 134 to 137 cycles.
   * - ``decode_equiv``
     - ``hist_decode`` against ``secded64_decode`` by SAT

All 12 pass with ``BUILD_DIR=build/unit/hist tb/unit/hist/run.sh``.
``tb/unit/hist/negative.sh`` plants three differences, each in a copy of its
file. The RTL without forwarding at distance 3 must lose flags in
``forward``. The RTL that still issues a head whose word was read in the
cycle before must fire the write order assertion in ``next_turn``. The model
with queues of 16 must differ from the RTL in the full drops of ``hot``.

Implementation
--------------

The figures below come from ``flow/synth.sh hist_plane build/synth12``, the
script that ``flow/synth_units.py`` runs for each unit, on the RTL of this
revision (based on 027d675), and for seeds N = 1 and 2 from

``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static --pre-pack flow/ooc_clocks.py --seed N --json
build/synth12/hist_plane.json``

which ``flow/ooc.sh`` runs for seed 1, with the clock at 107 MHz. A
LUT4-equivalent is one LUT4, two per carry cell and two per distributed-RAM
cell. The previous revision's figures are its own record (24 ways, groups of
four slots, two vote ports).

.. list-table::
   :header-rows: 1

   * - Revision
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT4-eq
     - FF
     - EBR
     - Fmax, seeds 1 and 2
   * - previous
     - 18,164
     - 519
     - 912
     - 21,026
     - 7,041
     - 48
     - 107.90, 108.54 MHz
   * - this revision
     - 16,953
     - 666
     - 1,280
     - 20,845
     - 6,693
     - 32
     - 113.43, 116.17 MHz

With ``synth_ecp5 -nowidelut`` the plane has 16,652 LUT4, so 20,544
LUT4-equivalents. The plan's ceiling is 9,000 LUT4-equivalents per
superlayer and the requirement's estimate 7,200. The plane misses both by
more than a factor of two. Its 32 EBRs are within the plan's 32 to 40. The
parts below were synthesised alone with ``synth_ecp5 -nowidelut``.

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4-eq
     - For the plane
   * - read-modify-write pipeline of one way (``hist_way``)
     - 564
     - 9,024
   * - vote queues and choice of one bank (8 queues, 160 DPR16X4), the
       bank (2,549) less its two ways
     - 1,421
     - 11,368

The pipelines alone reach the ceiling. Each way needs its own, because every
way reads in every cycle, for the scan in half of them and for a vote in the
other half. The queues cost as much again. Four ports that may all write one
way in a cycle need four queues per way, so 64 queues of 16 entries of 71
bits, and each way selects the mask of its vote from four of them. A queue
shared by the two ways of a bank halves the queues and the mask selection
(16,753 LUT4-equivalents for the plane in our synthesis of that variant), but
a word then waits behind a word for the other way of its bank, and a word
handed over at the cutoff can miss its read although its own way is free. It
was not adopted.

On both seeds the critical path runs from the EBR output (4.26 ns clock to
output) through the syndrome into the R register, 8.81 and 8.60 ns, as in
the previous revision. The bank makes its choice one cycle ahead and
registers it. With the choice made in the cycle of issue, from the queue heads
through the read-slot arithmetic and the choice into the EBR address, the
plane reached 98.71 and 98.64 MHz (seeds 1 and 2). Ordering the candidates of
the free way after selecting them by half, and one copy of the sweep state
for the whole plane, each kept it below 107 MHz.

Known weaknesses
----------------

- The plane is larger than the plan's ceiling of 9,000 LUT4-equivalents per
  superlayer and far above the requirement's estimate of 7,200 (see
  Implementation).
- A stale word with one flipped data bit is not always caught. The turn
  column is ``8'hff``, and for 16 of the 64 data columns ``8'hff ^ column`` is
  another data column, so such a word decodes as a corrected word of the
  current turn and its old flags are used. This follows from the code in the
  specification and is not fixed here.
- ``evt`` bits are ORed over the ways and ports, so several drops in one cycle
  count once. The testbench counts the drops per word inside the plane.
- After ``rst`` alone the words are not cleared. Operations cut off in the
  pipeline leave their words unchanged, and the next sweep repairs them. No
  case of the unit testbench resets the data path in mid traffic.
