Histogram
=========

One histogram plane (``hist_plane``) serves each superlayer on ``clk_proc``.
It holds the 1024 words of the superlayer in 24 ways, grouped as 8 banks of 3
(``hist_bank``). A way (``hist_way``) is a 512 x 72 pseudo dual-port EBR pair
with registered read, two vote queues and its own read-modify-write pipeline.
Votes and scan reads both pass through that pipeline, so a word is only ever
changed by the pipeline of its way, in issue order.

The plane decodes the scan schedule from ``bx`` and ``ph``, registers the two
vote ports and hands each vote to its way, and keeps the sweep state machine.
The schedule and the sweep state are triplicated.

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
       injection request and ``evt``. The EBR contents are kept.
   * - ``rst_tmr``
     - in
     - One reset per copy of the schedule and sweep registers.
   * - ``bx``, ``ph``
     - in
     - Crossing count and phase. ``ph`` must toggle every cycle, and ``bx``
       must step by one after ``ph = 1``.
   * - ``vote_valid``, ``vote``, ``vote_ready``
     - in, in, out
     - Two vote ports. A word moves when valid and ready are both high.
       ``vote_ready[p]`` is low during ``rst``, during ``clear_sweep`` and
       ``sweep_busy``, and in the cycle after any way's queue of port p held
       13 or more entries. It does not depend on ``vote_valid`` or on the
       vote.
   * - ``scan_valid``, ``scan``
     - out
     - One scan word per way, ``scan_valid[w]`` for way w (see Scan).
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

``scan_valid`` and ``scan`` are arrays of ``N_WAY`` rather than a single scan
word. A group has 64 words and a new group starts every 8 cycles, so one word
per cycle cannot carry the scan.

Way mapping
-----------

The mapping of the specification is used unchanged:
``m = (G + 5 pg + 3 l[0]) mod 12``, ``way = 2 m + l[1]``,
``address = {G, pg, l[0]}``. Every way holds 2, 3 or 4 words of each slot
group, and only about 43 of its 512 addresses are ever used.

Scan
----

The scan follows the order that the segment finder expects. Cycle k = 0 of
the scan period of group G is the cycle with ``bx = 4 G + 34`` and ``ph = 1``.
In cycle k (0 to 7) the plane reads position groups 2k and 2k + 1 of all four
layers. With ``r = (G + 10 k) mod 12`` these eight words lie at

``m = r + 5 pg[0] + 3 l[0]`` (mod 12), ``way = 2 m + l[1]``

which are eight different ways, so every way issues at most one scan read a
cycle. The schedule carries r as a one-hot vector, and each way finds its
word with three ORs of four of its bits. A way holds 2 to 4 words of a group
and is never taken by scan reads for more than 2 cycles in a row.

A scan read writes its word back as the zero word of the next turn. Its flags
leave on ``scan[w]`` three cycles after the read, so delivery cycle c of the
segment finder is cycle s + 3 + c, and the last word of group G is directly
followed by the first word of group G + 1. ``scan[w].group_t0`` is ``4 G``,
decoded separately from ``bx`` for the output cycle.

Read-modify-write pipeline
--------------------------

An operation issued in cycle c moves through the stages below. Every operation
writes its word back. A vote writes it with its mask ORed in, and a scan
writes the zero word.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - c
     - issue
     - choose the operation, present the read address to the EBR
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
is declared so (``hist_ram``), because a defined collision makes synthesis
add a bypass register and multiplexer for all 72 bits.

Forwarding
~~~~~~~~~~

The writes of the three operations issued just before an operation are not
yet in the EBR when it reads, and all three are taken from the M register at
different times:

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

The youngest source wins. An operation issued 4 or more cycles after another
reads that one's write from the EBR. There is no stall. A forwarded word is
clean and bypasses the correction with a zero syndrome. A forwarded scan
write is the zero word of the next turn. When the turn of a forwarded word
differs from the turn that the operation reads, the word is stale and is
taken as zero, exactly as a stale word from the EBR would be.

The decoder (``hist_decode``) gives the result of ``secded64_decode`` from the
registered syndrome. Its ``kill`` input forces the data to zero when the
word is replaced from M, is a forwarded scan write or a stale forwarded word,
or is read by a scan during the sweep. With ``kill`` low it is proved equal to
``secded64_decode`` for every 73-bit input by a SAT check in the unit
testbench.

Issue
-----

Each way issues at most one operation per cycle: its scan read when it has
one, else the head of one of its two vote queues, the one with the older slot
group (port 0 on a tie).

The age of a vote is ``({turn, G} - next_group) mod 32``, where ``next_group``
is ``t0[6:2]`` of the oldest group whose scan has not started. The older head
is found from ``({turn, G} of port 0 - {turn, G} of port 1) mod 32`` alone,
which gives the right order while both heads are in the vote window. A late
head may be taken in the wrong order, which does not matter because it is
dropped.

Vote queues
~~~~~~~~~~~

An accepted vote is registered in the plane with its 5-bit way number, and
each way compares the number itself. The vote is written into the queue of
its port in the next cycle, so a vote accepted in cycle a issues in a + 2 at
the earliest and is written at the end of a + 5.

Each way has one queue per vote port, so that both ports can write a way in
the same cycle. A queue has 16 entries in distributed RAM, with the address
and turn (10 bits) in one memory and the mask (64 bits) in another. The head
memory is read at the head pointer for the issue decision. The mask memory
has its own read address and is read in D, two cycles after the pop, so the
mask is not carried through R and D.

``vote_ready`` is registered from the fill of the previous cycle, and a vote
reaches its queue one cycle after it is accepted. With the threshold of 13,
a queue holds at most 14 entries when it is written, so the slot popped two
cycles earlier is never overwritten before its mask is read. The pointers
carry a wrap bit and give the fill by subtraction, and their increments are
formed from the registers alone, so the late pop only selects. A way is
taken by scan reads for at most 2 cycles in a row, so the queues only fill
when votes arrive faster than the way's free cycles.

Late votes
~~~~~~~~~~

A vote is checked when it reaches the head of its queue and is chosen. It is
late when its age is above 14. ``next_group`` is G + 1 for the whole scan
period of G, so a vote for G is late from the scan start on, even when its own
word is read later in the period. A vote issued before the scan start reaches
the scan read of its word through the pipeline or the forwarding. A late vote
is dropped and pulses ``evt[0]``.

The window ends at 14 and not at 15 because the group 15 ahead is the group in
scan, one ring later, whose words may still be waiting for their scan read.
It opens with the first cycle of the next period, after the last scan read of
the group. In normal operation the count stays zero: the deadline
``DL(G) = 4 G + 23`` lies 11 crossings (22 cycles) before the scan start, and
the queues are short.

Clear sweep
-----------

The sweep uses no clear operations. Every scan read writes its word back as
the zero word of the next turn, whatever it read, so one ring of 16 scan
periods rewrites every word that the mapping uses with the turn it needs.

``clear_sweep`` flushes the vote queues and starts the sweep. The sweep counts
the scan periods that start after ``clear_sweep`` and ends when the 18th
starts, so the 17 periods in between are scanned whole. One ring would need
16. The 17th covers a first period that loses its first reads when
``clear_sweep`` comes right after a processing reset, which left one word
position per way at its power-up value in the core testbench. Meanwhile the scan
flags are forced to zero, ECC events are masked and ``vote_ready`` stays low.
``sweep_busy`` stays high for one more cycle, until the last scan read of the
16th period has passed D, and ``evt[4]`` pulses in the first cycle with
``sweep_busy`` low. A sweep therefore takes 138 to 145 cycles. Votes accepted
before ``clear_sweep`` and still in the pipeline land before the scan read of
their word and are wiped by it.

The addresses that no word maps to are not rewritten. Only a vote with a way
that does not match its address can read them, which the vote generator
never sends.

ECC
---

Every read from the EBR is checked with the read turn. A corrected word
pulses ``evt[1]``. An uncorrectable word, which includes a word left from the
previous turn, is read as zero and pulses ``evt[2]``. A stale forwarded word
also pulses ``evt[2]``. Reads superseded by forwarding and reads during the
sweep raise no event.

``ecc_inject`` arms a request that the next vote write-back in any way takes
(the lowest way in a tie). A request seen in cycle t applies to the writes
from cycle t + 1 on. Bit 0 alone flips data bit 0, bit 1 flips data bits 0
and 1. The flip is applied on the EBR write data only, so a read that is
forwarded from that write still gets the clean word. The plane registers
which ways will hold a vote in D from their R stage, already reduced per
bank to the lowest way and an any bit, so the choice among 24 ways is a
short function of local flip-flops.

Events
------

Each bit is the OR over the 24 ways for one cycle, so a count of ``evt`` pulses
counts cycles and not words. Bits 0 to 2 follow their cause by two cycles and
the others by one.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - late vote dropped
   * - 1
     - ECC corrected
   * - 2
     - ECC uncorrectable, stale turn included
   * - 3
     - a valid vote held because a queue of its port is nearly full
   * - 4
     - sweep done
   * - 5
     - copies of the schedule or sweep registers disagree
   * - 6
     - vote with ``way`` above 23 accepted and dropped
   * - 7
     - zero

Protected state and reset
-------------------------

The schedule register and the sweep state machine are ``tmr_reg`` instances
on ``rst_tmr``.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - schedule
     - 28
     - k of the cycle, and for the next cycle k, turn and G in scan, r as
       one-hot and ``next_group``
   * - sweep
     - 7
     - state, count of scan periods

The schedule is decoded from the next ``(bx, ph)`` and reloaded every cycle,
so it follows ``bx`` even after an upset of more than one copy. The fields
for the ways are decoded one cycle further ahead, and each bank registers
them and the next sweep state again, so the voters are not in the issue
path of a way. Synthesis merges these identical copies into one register.
It and the group on the scan output are plain registers reloaded every
cycle, and an upset of one lasts one cycle.

``rst`` alone empties the queues and the pipeline. Operations in flight are
lost and words keep their last written value, so a sweep is needed after a
data path reset. A reset of ``rst_tmr`` alone during a sweep ends the sweep.

Model findings
--------------

Two Murphi models in ``formal/murphi/`` check the protocol. ``hist_bank.m``
treats the way as messages to the words of one group (3 votes, 2 words, a
queue of 2, one scan and a sweep), and a word raises an error on a vote or
scan of a turn it does not hold. ``hist_rmw.m`` is the pipeline above cycle by
cycle, with the three forwarding distances, an EBR whose read on the edge of a
write to the same address is poisoned, 2 addresses, 3 votes, one scan and one
stale word. ``hist_bank.m`` uses the abstraction that a vote lands in a word
exactly when it is issued.

They gave these decisions:

- The late check is made at issue. Checked when the vote enters the queue, a
  vote queued before the scan start and issued after it reaches a word of the
  next turn and its flag is lost (``hist_bank.m``).
- The vote window is 15 groups. With 16, a vote for the next turn of the group
  in scan can be issued between the scan start and the scan read of its word,
  and the scan then wipes it (``hist_bank.m``).
- The sweep may end only when every scan read of its ring has left the
  pipeline. Ending it when the last read is issued lets a word be checked
  before it is rewritten (``hist_bank.m``, failed with the drain condition
  removed).
- The write of the operation 3 cycles ahead lands on the edge of the read and
  must be forwarded. Without it the poisoned read is used
  (``hist_rmw.m``, failed with that source removed).

Not modelled: a ``clear_sweep`` in mid traffic (the model sweeps only at
start-up), more than one scan, ECC errors other than a stale turn, and the
OR of events over ways.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
   * - ``hist_bank.m``
     - 21,603
     - 56,058
   * - ``hist_rmw.m``
     - 666,925
     - 1,538,012

Both figures come from ``formal/murphi/run.sh build/hist/murphi`` with rumur,
and each model finishes within a few seconds.

Verification
------------

``tb/unit/hist/run.sh`` builds the Verilator testbench, runs the cases below
and the decoder proof. The reference keeps the expected flags of every word
of its open group and checks every scan word, that it is delivered exactly in
cycle s + 3 + pg / 2 of its group on the way that the mapping names, and that
every group gives exactly 64 words.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``forward``
     - votes issued 1 to 7 cycles before the scan read of their word, from
       both ports; every forwarding distance must be taken
   * - ``same_word``
     - both ports vote into one word every cycle for 24 cycles
   * - ``queued_late``
     - eight votes queued for one way before its scan start; the four that
       issue after it must be dropped and counted
   * - ``next_turn``
     - votes for the next turn of the group in scan, right after its start,
       must be dropped
   * - ``backpressure``
     - both queues of one way filled until ``vote_ready`` falls
   * - ``ecc``
     - single and double error injection, corrected and lost word
   * - ``sweep``
     - a sweep started at each of the 8 cycles of the scan period in mid
       traffic; each must keep ``sweep_busy`` high for 138 to 145 cycles
   * - ``reset``
     - ``rst`` alone in mid traffic with a vote in the first cycle after it,
       then one ``rst_tmr`` copy alone
   * - ``random``, ``burst``
     - random votes at 1.2 and 2 per cycle, with late votes in ``random``
   * - ``decode_equiv``
     - ``hist_decode`` against ``secded64_decode`` by SAT

The four model findings are the cases ``queued_late``, ``next_turn``,
``sweep`` and ``forward`` (distance 3). All 13 pass with
``BUILD_DIR=build/hist/unit tb/unit/hist/run.sh``. Runs of 40,000 cycles
(``random`` with seeds 21 to 23, ``burst`` with seeds 31 and 32, through
``+cycles=40000``) pass as well.

Implementation
--------------

The figures below come from ``flow/synth.sh hist_plane build/hist/final/synth``
and, for seeds N = 1 to 3,

``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static --freq 107 --seed N --json
build/hist/final/synth/hist_plane.json --log build/hist/final/ooc_sN.log``

The previous revision's figures are its synthesis with the same script and
its own record of seed 1.

A LUT4-equivalent is one LUT4, two per carry cell and two per
distributed-RAM cell.

.. list-table::
   :header-rows: 1

   * - Revision
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT4-eq
     - FF
     - EBR
     - Fmax, seeds 1 to 3
   * - previous, commit e730bf7
     - 21,343
     - 404
     - 912
     - 23,975
     - 17,219
     - 48
     - 73.83 MHz (seed 1)
   * - this revision
     - 18,164
     - 519
     - 912
     - 21,026
     - 7,041
     - 48
     - 107.90, 108.54, 111.54 MHz

The budget is 11,500 LUT4-equivalents, 8,000 flip-flops and 48 EBRs per
plane at 107 MHz. The flip-flops, EBRs and timing meet it, and the logic
does not. The plane also uses one MULT18X18D, into which synthesis maps
``10 k`` of the rotation index.

We removed the following, largest first:

- The shared ``ram_sdp`` defines the read of a word written in the same
  cycle, and synthesis emulated that with a 72-bit bypass register and
  multiplexer in every way. The way forwards that word anyway, so its own
  memory (``hist_ram``) leaves the collision undefined.
- The mask went through R and D, and the written words through W, X1 and X2,
  each 64 bits wide, into a five-way forwarding multiplexer. The write now
  lands one cycle earlier in M, the three younger writes are taken from M at
  issue, in R and in D, the mask stays in the queue's distributed RAM until
  D, and the scan flags are the M register.
- The clear operation, its address and turn are gone, because the sweep
  uses the scan write-back.

One way has 279 flip-flops instead of 711. Its logic, synthesised alone, is
about 890 LUT4. The table gives what removing each function alone saves.
It is only a guide, because the mapping of the rest of the way changes with
every edit.

.. list-table::
   :header-rows: 1

   * - Function of one way
     - LUT4 saved when removed
   * - SECDED correction (``hist_decode``)
     - 230
   * - merge with the queue's mask and the distance-1 forwarding
     - 190
   * - distance-2 and -3 forwarding in R, with their compares
     - 195
   * - check bits of the written word
     - 75
   * - syndrome of the read word
     - 75
   * - zero data of a scan write
     - 60
   * - two queues, 38 DPR16X4
     - 76 LUT4-equivalents

Every one of these is needed once per way while every way keeps its own
read-modify-write per cycle, and 24 ways of the syndrome, correction,
check bits and queues alone come to about 11,000 LUT4-equivalents. The
budget therefore needs two ways to share one pipeline. Ways m and m + 6
(mod 12) never scan in the same cycle, so such a pair could share one
pipeline and one pair of queues, which would halve the logic. It would also
halve the accesses per crossing of the section Histogram bandwidth of the
specification, and a way would get 2 or 3 free cycles per scan period instead of 4
to 6. In a cycle count of the ``same_word`` case, 18 of its 48 votes would
then issue after their scan start and be dropped. We have not made that
change.

In seeds 1 and 2 the critical path runs from the EBR output (4.26 ns clock
to output) through the syndrome into the R register, 9.27 and 9.22 ns. In
seed 3 it runs from the registered syndrome through the correction and the
merge into M, 8.97 ns. Three earlier paths were removed on the way:

- the choice of the ECC injection way over 24 ways (51.1 MHz), now reduced
  per bank from the R stage,
- the voter of the schedule driving the issue logic of every way, now
  registered again behind the voters,
- the queue head, the choice of the older head and the forwarding compare
  after the address multiplexer (102.6 MHz), now compared for all three
  candidate addresses and selected, with the pointer increments formed
  from the registers alone.

Small edits move the plane's LUT4 count by up to 1,000 through a different
mapping. Writing the rotation index as a table removed the multiplier but
gave 19,191 LUT4, and a threshold of the queue fill written as logic gave
20,839 LUT4-equivalents but 106.54 and 104.21 MHz (seeds 1 and 2). Neither
was kept.

Known weaknesses
----------------

- The plane is larger than its budget of 11,500 LUT4-equivalents (see
  Implementation).
- A stale word with one flipped data bit is not always caught. The turn
  column is ``8'hff``, and for 16 of the 64 data columns ``8'hff ^ column`` is
  another data column, so such a word decodes as a corrected word of the
  current turn and its old flags are used. This follows from the code in the
  specification and is not fixed here.
- The two vote ports carry at most 4 words per crossing. A paired hit gives 5
  to 10 vote words, so at a mean of one hit per crossing the ports, and not
  the 48 way accesses per crossing, limit the vote rate.
- ``evt`` bits are ORed over the ways, so two late votes in one cycle count
  once.
- After ``rst`` alone the words are not cleared. Operations cut off in the
  pipeline leave their words unchanged, and the next sweep repairs them.
- The sweep leaves the addresses that no word maps to as they were.
