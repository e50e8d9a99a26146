Histogram
=========

One histogram plane (``hist_plane``) serves each superlayer on ``clk_proc``.
It holds the 1024 words of the superlayer in 16 ways of 64 words. A way
(``hist_way``) is a 512 x 72 pseudo dual-port EBR pair with registered read and
its own read-modify-write pipeline, of which the low 64 addresses are used.
Votes and scan reads both pass through that pipeline, so a word is only ever
changed by the pipeline of its way, in issue order.

Ways w and w + 8 (w = 0 to 7) never read for the scan in the same cycle, and
they form bank w (``hist_bank``). Vote port w feeds bank w, and a word on it
enters the read-modify-write of its way in the cycle it arrives. There is no
vote queue. The plane decodes the scan schedule from ``bx`` and ``ph`` and
keeps the sweep state machine. The schedule and the sweep state are
triplicated.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``rst``
     - in
     - Data path reset. Clears the pipeline valid bits, the ECC injection
       request and ``evt``. The EBR contents are kept. Votes
       presented during ``rst`` are ignored.
   * - ``rst_tmr``
     - in
     - One reset per copy of the schedule and sweep registers.
   * - ``bx``, ``ph``
     - in
     - Crossing count and phase. The cycle number is C = 2 bx + ph modulo
       8192. ``ph`` must toggle every cycle, and ``bx`` must step by one
       after ``ph = 1``.
   * - ``vote_valid[7:0]``, ``vote[7:0]``
     - in
     - Eight vote ports (``N_VPORT``) of ``vote_t`` = {way[3:0], addr[5:0],
       turn, mask[63:0]}. Port p carries words of ways p and p + 8 only.
       There is no ready. A word is issued into its way in the cycle it is
       presented (see Vote input).
   * - ``scan_valid[15:0]``, ``scan[15:0]``
     - out
     - One scan word per way and cycle (see Scan).
   * - ``clear_sweep``
     - in
     - Pulse. Starts a sweep, or restarts a sweep in progress.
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

Vote input
----------

Port p feeds bank p. A word presented in cycle c is issued into the
read-modify-write of its way (way[3] selects the half) in the same cycle c,
through the same address multiplexer as a scan read, and takes the way's
cycle. The bank adds no register in front of the issue. It registers only
the mask, which the pipeline merges two cycles later in D.

The vote generator guarantees the rule below for every word it hands over,
also across a load or jump of ``bx``, so every word lands before the scan
read of its word and nothing is dropped outside the sweep:

- the word's way is p or p + 8 (``way[2:0] = p``),
- the way does not scan in cycle c,
- c is before the scan read of the word, R = 2 t0g + 60 + pg[2:1], by 1 to
  45 cycles (``VOTE_LEAD``).

At most one word per port and cycle means at most one per way.
``tablepath.land`` in ``model/dtt/tablepath.py`` checks the second and
third conditions and one word per way and cycle on unwrapped cycles, and the
unit testbench checks the port.

The bound of 45 is the longest lead a word can have. A word of crossing t0
comes from a hit whose window holds t0, so t0g <= t0 <= T <= S, because the
receiver extends the stamp to the latest crossing at or before the start.
The read is therefore at most 2 S + 63. The hit is released no earlier
than E(S) = 2 (S + 6), and its first own word is issued six cycles after the
release at the earliest, a widening two cycles later. A widening votes
crossings of the new hit's window, so the same bound on t0 holds for it. The
issue cycle is thus at least 2 S + 18, and R - c <= 45. Equality needs an
own word of crossing t0g = T = S in position group 6 or 7, issued at the
earliest. A word with a longer lead belongs to a crossing later than
``bx - 6``, whose hits cannot have been released. The largest lead seen is
35 over the vote generator's unit cases and 36 in the model at the design
background (``runs/bx-jump-8aa0ce3.md``).

The word ``{G, pg[2]}`` of way w is read in cycle k = 2 pg[2] + (G[0] ^
w[3]) of its group, so its read slot is the 8-bit number ``{turn, G, pg[2],
G[0] ^ w[3]}``, and the slot of the current cycle is ``(C - 60) mod 256``.
The bank checks the rule on these slots. A word is refused, and not
written, when its way is not in the bank, its way scans in the cycle, or its
read slot is not 1 to 45 cycles ahead of the current slot, which is one
compare of the 8-bit difference. Writing it would put its flags into a word
of another layer, lose it behind the scan read, or add them to a crossing
that no released hit can have voted, such as a word moved by an upset of a
table place's base or a word of the next turn. The model predicts no refused
word, and ``evt[0]`` counts them (see Events).
``hist_bank`` also carries a simulation assertion that fires on every word
against the rule, and ``hist_way`` one that fires on a vote issued to a
word whose scan read for the vote's turn has already been issued. The
latter tracks the scan reads themselves, independently of the slot
arithmetic.

The last free cycle of a way before the read of a word is R - 1 for
pg[2:1] = 1 to 3 and R - 2 for pg[2:1] = 0, because at a group boundary the
same half reads in two consecutive cycles. A word issued in R - 1 is
forwarded to the scan read from distance 1.

Drops
~~~~~

Outside the sweep no word is dropped. A word presented during
``clear_sweep`` or ``sweep_busy`` is dropped and pulses ``evt[6]``.

The assertion in ``hist_way`` records, at each scan read, the turn that its
word belongs to until the next one. The slot steps by one every cycle while bx
counts, and in a cycle where it does not (a load, reload or slip of bx, or a
reset) every recorded turn is cleared, because it belongs to the old count. A
word is then checked again from its next scan read, and a vote issued in that
cycle is not checked.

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
     - the scan read or the word on the bank's port, read address to the EBR
   * - c + 1
     - R
     - EBR output, syndrome ``check ^ secded64_check(data, turn)`` and the
       forwarded word, registered
   * - c + 2
     - D
     - correction, forwarding from M, OR of the mask registered by the bank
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

``clear_sweep`` starts the sweep. The sweep counts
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
of ``evt`` pulses counts cycles and not words. Bits 1 and 2 follow the D stage
of their read by two cycles, and the others their cause by one. Bit 0 counts
cycles with refused words, which the vote generator never hands over, so any
count is a fault. Bits 3 and 7 are always zero.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - vote refused, against the issue rule (expected zero)
   * - 1
     - ECC corrected
   * - 2
     - ECC uncorrectable, stale turn included
   * - 3
     - zero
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
     - k of the cycle, and the slot ``(C - 60) mod 256`` one cycle ahead
   * - sweep
     - 8
     - state, count of scan periods

The schedule is decoded from the next ``(bx, ph)`` and reloaded every cycle,
so it follows ``bx`` even after an upset of more than one copy. Each bank
registers the slot and the sweep state once behind the voters, so the
voters are not in the issue path. The bank copies carry ``keep`` so that
synthesis does not merge them into one register for the plane. They and the
group on the scan output are plain registers reloaded every cycle, and an
upset of one lasts one cycle.

``rst`` alone empties the pipeline. Operations in flight are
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
crossing for votes against a mean of 4.8 (30 %). In every cycle exactly one
way of each bank is free, so the eight ports can carry 16 words per
crossing, which is every free cycle of the ways. Which word goes into which
free cycle is decided by the vote generator. The histogram itself loses no
word, and the ``burst`` case of the testbench fills every port in every
cycle.

Model findings
--------------

Two Murphi models in ``formal/murphi/`` check the protocol. ``hist_bank.m``
follows one way cycle by cycle over the two words of one group, with 4
votes. The sweep reads the words for the previous turn in cycles 0 and 2,
a gap cycle that may repeat stands for the rest of the ring, and the scan
reads them for their own turn in cycles 5 and 7. A word may be handed over
in any other cycle from the gap on, at most one per cycle, before the read
for its own turn. The gap stands for more than the 45 cycles of the lead
bound, so no cycle before it is open to a word, and a word of the next turn
is never handed over. It enters a three-stage
write-back pipeline at once, and a word handed over in a scan cycle is lost,
as in the way. A word raises an error on a vote or scan of a turn it does
not hold, a scan must report exactly the votes handed over for its word and
turn, and every handed-over vote must be in its word at rest. ``hist_rmw.m``
is the pipeline above cycle by cycle, with the three forwarding distances,
an EBR whose read on the edge of a write to the same address is poisoned,
2 addresses, 3 votes, one scan and one stale word. Rumur reports a deadlock
in either model as an error.

They gave these decisions:

- A vote for the next turn may be handed over only after the scan read of
  its own word, not from the start of its group's scan. Otherwise it can
  reach a word that its group's scan has not yet read, and that read wipes
  it (``hist_bank.m``). The lead bound keeps every vote of the next turn
  out, and ``negative.sh`` still lets such votes in from the start of the
  group's scan.
- The sweep may end only when every scan read of its ring has left the
  pipeline. Ending it when the last read is issued lets a word be checked
  before it is rewritten (``hist_bank.m``).
- A word must not be handed over in a scan cycle of its way, because the
  way takes the scan and the word is lost (``hist_bank.m``).
- The write of the operation 3 cycles ahead lands on the edge of the read and
  must be forwarded. Without it the poisoned read is used (``hist_rmw.m``).
  The ``forward`` case of the testbench fails without it.

``formal/murphi/negative.sh`` undoes each of the four decisions in a copy of
its model and passes only when the copy fails with a counterexample.

The models leave out a ``clear_sweep`` in mid traffic (the bank model sweeps
only at start-up), more than one group, the other ways of the bank, ECC
errors other than a stale turn, the refusal of words against the rule (the
model's vote generator keeps the rule, and the way takes every word it is
handed) and the OR of events over ways.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
   * - ``hist_bank.m``
     - 38,009
     - 64,623
   * - ``hist_rmw.m``
     - 666,925
     - 1,538,012

Both figures come from ``make model`` (``formal/murphi/run.sh``) with rumur
2025.02.02, ``hist_bank.m`` on commit 49709ea and ``hist_rmw.m`` on commit
f6bad48 (unchanged since). ``hist_bank.m`` finishes within 2 s of
verification and ``hist_rmw.m`` within 21 s on a shared machine.

Verification
------------

``tb/unit/hist/run.sh`` builds the Verilator testbench and runs each case in
three steps. ``tb/unit/hist/stream.py make`` writes the vote stream and the
commands of the case, the testbench applies them in their cycles and dumps
every scan word with a flag set and every refused word, and ``stream.py
check`` replays the stream and compares word for word. Every stream except
that of ``refuse`` keeps the issue rule, and the check confirms it with
``tablepath.land`` and the port of every word. A scan word
must carry exactly the OR of the masks of the words handed over outside the
sweeps and within the rule, in cycle s + 3 + k on the way that the mapping
names, and the RTL must refuse exactly the words that break the rule. The testbench
itself checks the delivery cycle and way of every scan word, the 32 words of
every group, zero flags during the sweep, ``evt[3]`` and ``evt[7]`` low, and
the issue rule and write order assertions.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``random``
     - 2.4 words per cycle for 6,000 cycles to groups 3 to 45 cycles ahead,
       3 % of them to groups whose scan starts within 3 cycles, seeds 11 to 13
   * - ``burst``
     - every port in every cycle (8 words) to groups 3 to 14 cycles ahead,
       seeds 14 and 15
   * - ``hot``
     - every port in every cycle on the words of one group, for 30 cycles
   * - ``forward``
     - one word of each group in the last one to four free cycles of its way,
       every position group. Each forwarding distance must be taken.
   * - ``last``
     - every word of a group in the last free cycle of its way and again in
       the free cycle before
   * - ``first``
     - every word of a group in the first free cycle of its way at most 45
       cycles before its read, and again in the free cycle after
   * - ``ecc``
     - single and double error injection, a vote after a double error, and
       two stale words, one read by a vote first. Exactly one corrected and
       four uncorrectable events must be seen.
   * - ``refuse``
     - light traffic with words on the port of another bank, in a scan cycle
       of their way, after their read, 46 to 53 cycles before it and a ring
       early, with the assertions off. Every such word must be refused and
       none may raise an ECC event.
   * - ``sweep``
     - a sweep in mid traffic at each cycle k of the scan period, with votes
       during it. Each keeps ``sweep_busy`` high for 134 to 137 cycles.
   * - ``decode_equiv``
     - ``hist_decode`` against ``secded64_decode`` by SAT

All 13 pass with ``BUILD_DIR=build/unit/hist tb/unit/hist/run.sh`` on commit
49709ea. ``tb/unit/hist/negative.sh`` plants four differences, each in a
copy of its file. The RTL without forwarding at
distance 3 must lose flags in ``forward``. The RTL that refuses a word
handed over in the cycle before its read must show refused words in
``last``. The RTL that takes a word up to a ring ahead of its read, as
before the lead bound, must miss refusals in ``refuse``. A stream model whose
reads lie two cycles late hands words over after their reads, and the issue
rule assertion must fire in ``last``.

Implementation
--------------

The figures below come from ``flow/synth.sh hist_plane OUT``, the script
that ``flow/synth_units.py`` runs for each unit, and for seeds N = 1 and 2
from

``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static --pre-pack flow/ooc_clocks.py --seed N --json
OUT/hist_plane.json``

which ``flow/ooc.sh`` runs for seed 1, with the clock at 107 MHz. A
LUT4-equivalent is one LUT4, two per carry cell and two per distributed-RAM
cell. The queued input is the plane of commit 1cb6c63 and the direct input
that of commit e37c0d6, both synthesised with the same tools.

.. list-table::
   :header-rows: 1

   * - Vote input
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT4-eq
     - FF
     - EBR
     - Fmax, seeds 1 and 2
   * - queued, 4 ports
     - 16,911
     - 666
     - 1,280
     - 20,803
     - 6,693
     - 32
     - 112.23, 104.09 MHz
   * - direct, 8 ports
     - 12,041
     - 58
     - 0
     - 12,157
     - 6,044
     - 32
     - 116.97, 113.64 MHz

The difference of 8,646 LUT4-equivalents and 649 flip-flops per superlayer
is the 64 queues and their choice, less the 128 flip-flops per bank that
carry the mask to D and the issue check of each port.
With ``synth_ecp5 -nowidelut`` the plane has 9,218 LUT4, so 9,334
LUT4-equivalents. The plan's ceiling is 9,000 LUT4-equivalents per
superlayer and the requirement's estimate 7,200, so the plane is now close
to the ceiling and still above the estimate. Its 32 EBRs are within the
plan's 32 to 40. Most of what is left is the read-modify-write pipeline of
the 16 ways. ``hist_way`` synthesised alone with ``-nowidelut`` has 564
LUT4 and 303 flip-flops, so 9,024 LUT4 for the plane. Each way needs its
own pipeline, because every way reads in every cycle, for the scan in half
of them and for a vote in the other half.

On both seeds the critical path runs from the EBR output (4.26 ns clock to
output) through the syndrome into the D register, 8.55 and 8.80 ns. The
queued plane failed 107 MHz on seed 2 (9.61 ns on the same path). The
vote ports are inputs of the unit, so the path from the vote generator's
output register through the issue check into the EBR address and the R
registers is not timed out of context. It is timed only in the place and
route of the whole design.

Known weaknesses
----------------

- The plane is slightly larger than the plan's ceiling of 9,000
  LUT4-equivalents per superlayer with ``-nowidelut`` and above the
  requirement's estimate of 7,200 (see Implementation).
- A stale word with one flipped data bit is not always caught. The turn
  column is ``8'hff``, and for 16 of the 64 data columns ``8'hff ^ column`` is
  another data column, so such a word decodes as a corrected word of the
  current turn and its old flags are used. This follows from the code in the
  specification and is not fixed here.
- ``evt`` bits are ORed over the ways and ports, so several refused or swept
  words in one cycle count once. The testbench counts the refused words per
  word inside the plane.
- After ``rst`` alone the words are not cleared. Operations cut off in the
  pipeline leave their words unchanged, and the next sweep repairs them. No
  case of the unit testbench resets the data path in mid traffic.
