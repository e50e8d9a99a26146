Lane receiver
=============

One ``link_rx`` serves each of the 16 input lanes. The pad goes through the
I/O cell's delay line (DELAYF) into its 4:1 gearbox (IDDRX2F), which is
clocked by the side's 240 MHz edge clock and hands four bits per 120 MHz link
cycle to the fabric. Everything after the gearbox is fabric logic on the link
clock: bit slip, word phase, eye centring and phase tracking, the count lock,
word checks and hit assembly. Hits then cross into ``clk_proc`` through a
dual-clock FIFO in one EBR with SECDED and triplicated Gray pointers
(``link_fifo``).

A lane word is 12 bits at 480 Mb/s, so one word arrives every three link
cycles and every two processing cycles. The unit holds no configuration
register and uses neither ``bx`` nor ``ph``, which are kept only for the
common port set of the processing units.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Use
   * - ``pad_i``
     - none
     - lane input from the LVDS buffer, into DELAYF
   * - ``eclk``, ``sclk``
     - own
     - 240 MHz edge clock and 120 MHz link clock of the side (``sclk`` from
       CLKDIVF of ``eclk``)
   * - ``rst_link_tmr``, ``rst_link``
     - sclk
     - link-domain reset, one net per register copy and one for the rest
   * - ``rst_proc_tmr``, ``rst_proc``
     - clk_proc
     - processing-domain reset, as above
   * - ``hit_valid``, ``hit``, ``hit_pop``
     - clk_proc
     - FIFO head. ``hit_pop`` takes the head in the same cycle and may be
       held high.
   * - ``realign``
     - clk_proc
     - one-cycle request that restarts the sweep
   * - ``locked``
     - clk_proc
     - word and count lock, synchronised
   * - ``fe_count``, ``fe_count_valid``
     - clk_proc
     - front-end count of the latest word taken in by the link side
   * - ``tap``
     - clk_proc
     - voted delay tap, synchronised bit by bit, for status only
   * - ``evt``
     - clk_proc
     - one-cycle event pulses, listed below
   * - ``ecc_inject``
     - clk_proc
     - a rising edge on bit 0 flips data bit 0 of the next FIFO write, on bit 1
       it flips data bits 0 and 1

Gearing and word alignment
--------------------------

IDDRX2F delivers Q0 to Q3 each link cycle with Q0 the earliest bit on the
wire. The fabric keeps the last 11 bits next to the new four, so a 15-bit
window always holds every 12-bit word that can end in the current cycle. The
bit slip (0 to 3) selects the word inside the window and the word phase (0 to
2) selects the link cycle in which a word is taken, which together give the
12 possible word boundaries. ALIGNWD of the gearbox is tied low.

The gearbox output is registered once in the fabric before any logic, because
the route out of the I/O cell takes most of a link cycle. A word is taken and
checked in the next cycle, and the state machine acts on the check in the
cycle after that. The type flags and field checks are registered with the
word, so the word error is one LUT level behind its registers. A word is in
error when:

- an idle word does not carry the sync field 1101, or a low-count idle has an
  odd count
- an idle or a head follows a head, or a tail follows anything but a head
- a tail fails the even parity over the 20 payload bits of its hit
- (when locked) an idle word disagrees with the running count, in type or in
  count bits

While hunting, every word in error moves to the next boundary (slip first,
then phase). The move is made in the cycle after the state machine sees the
error, still two cycles before the next word is taken. The boundary is found
when 32 words in a row are free of error.

Eye centring
------------

The delay line has 128 taps. We take the step as 25 ps per tap (assumed,
not a characterised figure), so the sweep spans 3.2 ns against a bit time of
2.083 ns (83 taps).

The sweep loads tap 0 (LOADN low), then measures every tap in turn and steps
up by one MOVE pulse. At each tap the first 4 words are ignored while the
delay settles, and the tap is good when 32 words in a row pass the checks
within 100 words. The alignment search runs during the dwell, so a tap that
lands one bit further on still counts as good, but it starts a new run when
the word boundary had to move during its dwell, because the sampling point has
then crossed a bit edge. The widest run of good taps is kept and its centre
(start plus half the length) becomes the voted tap. The delay cell is then
reloaded: LOADN, then one MOVE pulse per tap up to the voted value, four link
cycles each. The receiver hunts for the word boundary at that tap and waits
for the count. A run shorter than 8 taps restarts the sweep instead, without
an event, and ``locked`` stays low.

The sweep always holds a whole eye or two parts of one. With a closed region
of C taps around each edge (jitter included), the widest run is at least
``min(83 - C, (128 - C) / 2)`` taps, so the chosen tap stays at least half of
that from any failing tap. For the testbench channel (C = 24, 600 ps) that is
26 taps, 650 ps.

A channel whose edges are sharper than a tap (no jitter) can pass the sweep
without a failing tap. Its edges then show only as moves of the word boundary
between two good taps, and the sweep keeps the tap of the last such move. The
voted tap is then the middle of the delay range (tap 64), or 8 taps from that
edge towards the middle when tap 64 lies closer to it. Such a lane needs no
more margin than the probe depth (Q is at most 6), and the middle of the range
leaves the tracker the most room to follow a wander. Without a seen edge the
centre of the widest run is used as above.

A sweep takes at most 128 dwells of 100 words plus the steps, about 13,000
crossings (330 us). In the testbench a sweep with reload, hunt and count
lock took 165 to 210 us.

Count lock
----------

After the boundary is found, the receiver waits for a low-count idle followed
at once by a high-count idle. The high word's count is ``{high[5:0], low[5:0]}
+ 1``, because the low word is always sent in an even crossing. The low count
is even (an odd one is a word error), so the sum only sets bit 0. From then on
the count advances by one per word, every idle is checked against it, and the
head of every hit takes it as S.

The count register holds the count in Gray code and is loaded in the cycle
after the check, so it serves as the source of the count crossing as well. A
plain register runs one count ahead of it for the checks and the stamp
extension, and is rebuilt from the voted count whenever the count does not
change.

Phase tracking
--------------

The front ends run from the board's own clock, so a lane has no frequency
offset, only a slow phase wander. While locked, the receiver keeps the
sampling point inside the eye by probing its edges with the delay cell. The
voted tap stays the centre, and the cell leaves it only for a probe:

- The cell sits at the centre for 8 words, also after every lock.
- It moves Q taps to one side, one MOVE pulse per four link cycles, stays
  there for 4 words and moves back. Two more words are still in flight from
  the probe after the return.
- A word error anywhere in this excursion is a contact with that edge. The
  excursion then turns back at once.
- A contact is confirmed when its excursion saw a second word error, or when
  the excursion before it, on the same side, was a contact too. An
  unconfirmed contact sends the next probe to the same side again.
- After a confirmed contact and a clean centre dwell, the voted tap moves S
  taps away from that side, one tap per MOVE pulse. After a clean excursion
  the next probe goes to the other side.

Q and S come from the widest run W of the last sweep, ``Q = min(W/4, 6)`` and
``S = min(W/2 - Q - 1, 24)``, both at least 1. A probe of a quarter of the eye
and a shift that brings the contacted edge to about half the eye keep the
cell inside the eye that the sweep measured. For the testbench channel
W = 56 (the run ends at tap 127), so Q = 6 and S = 21. Probes that would leave
the delay range are skipped, and shifts stop at tap 0 and 127.

With Q = 6 one side takes 30 words (750 ns), so each edge is probed every
1.5 us. When the last probe of a side was clean, the centre is at least Q taps
(150 ps) from that edge. Detection, return, flush and the centre dwell take at
most about 2 us before the first shift step, so the loop follows a wander of
up to about 75 ps/us (75 ppm). The testbench wanders at most 10 ppm, which
moves an edge by 15 ps between two probes of the same side.

Words are not known before they are sampled, so a probe cannot be kept to
idle words. Every word sampled during an excursion is taken as usual, and any
word error in it marks the contact. A hit sampled at the probe offset at the
time of a contact can be lost (parity or type error), or delivered wrong when
the contact puts an even number of errors into it. About three words are
sampled past the edge at a contact: the word of the first error, the next one,
sampled before the error is seen, and the one sampled before the first move
back takes effect. Hits are at risk only at contacts, because a probe inside
the eye samples every word correctly. A lane needs a contact for every S taps
of wander, so a wander larger than the margin of the first lock puts hits at
risk at every contact, in proportion to the occupancy of the lane.

The first 4 word errors of an excursion, from its start to the end of its
flush, are left out of the error window. That covers the three words or so
that a contact spoils, so a contact does not reload the lane, while a longer
burst of link errors still counts. The first error of an excursion raises no
event when it falls on an idle word.

A single word error never moves the voted tap. A word error that is not
caused by sampling (a head without its tail, a bad sync field, a parity
error) can fall into an excursion. A shift of S taps on its account can take
the voted tap of a lane without jitter, which may sit 8 taps from an edge,
across that edge, and that costs a reload. A real edge contact puts a second
error into the same excursion, because the words sampled before the error is
seen are also at the probe offset, or meets the edge again on the retry 750 ns
later. The confirmation therefore delays a shift by at most one excursion (30
words, 750 ns), which lowers the wander that the loop follows to about 55 ppm
when every contact needs the retry.

The tracker cannot move the sampling point by a whole bit. A wander of one bit
peak to peak needs 83 taps of travel, which the 128-tap range holds only for
some channel delays. When the voted tap reaches an end of the range, tracking
on that side stops and the error window then reloads or sweeps as before.

Errors and realign
------------------

A single link error must not cost a sweep, so errors are counted in a window
and only a burst acts:

- 4 word errors within 64 words of the first one, apart from those that
  phase tracking leaves out, start a reload of the delay cell to the voted
  tap, followed by a new hunt and count lock.
- If the limit is reached again within 256 locked words after a reload, or
  the hunt and the wait for the count do not finish within 512 words, a full
  sweep follows.
- A ``realign`` request always starts a full sweep.

The 512 words are counted from the start of the hunt and bound the whole wait
for the lock. A word error during the wait for the count sends the receiver
back to the hunt without restarting the word count. The pending head is kept
when the hunt ends, so hits sent back to back keep the receiver in the wait
for the count until an idle pair arrives or the limit is reached.

An excursion hides at most 4 word errors from the window and the centre dwell
between two excursions is 8 words long, so a burst of 8 bad words reloads the
lane wherever it falls in the probe cycle.

A single bit error costs at most two word errors (a head turned into a tail
also orphans its real tail), so two independent bit errors within the window
never realign the lane through the error window.

From the start of a reload or sweep until the lane is locked again, errors
are not counted, no event is raised for them and every word of the lane is
discarded. Hits are accepted again only after a new hunt and count lock.

Hit assembly
------------

A head stores its payload and its count S. The tail that follows completes the
hit, which is written into the FIFO in the cycle in which the state machine
accepts the tail. The absolute column is ``32 (LANE mod 2) + column`` and the
layer is ``(LANE mod 8) / 2``. A hit with any error is discarded.

The 9-bit stamp is extended to T, the latest crossing at or before S with the
same low 9 bits. T[8:0] is the stamp itself. When the tail is taken, the count
register already holds S + 1, so one 9-bit addition
``(S + 1)[8:0] + ~stamp`` gives ``(S - T)`` in its low 9 bits and, in its
carry, whether T[11:9] is S[11:9] (carry set) or one less. Both are
registered with the tail's field checks.

The FIFO word carries 29 data bits and 7 check bits (``secded29_check``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 35:29
     - check bits
   * - 28:24
     - column within the lane's half
   * - 23:19
     - fine time
   * - 18:7
     - T
   * - 6:0
     - ``min(S - T, 127)``

The read side rebuilds S as ``T + (S - T)``. A hit with ``S - T`` above 127
therefore leaves with ``S = T + 127``. Such a hit is late for all its
crossings under either value, because its latest allowed start is ``T + 23``.
Liveness of stored hits is compared only against hits of the same cell, which
arrive on the same lane in stamp order, so it is unaffected.

FIFO and clock crossing
-----------------------

The FIFO is 512 words deep, one EBR. Both pointers are 10-bit Gray registers
in ``tmr_reg``, and each crosses through two synchroniser stages in three
copies with a vote after the second stage. Only one Gray bit changes per write
or read, so the voted crossing settles to the old or the new value. No binary
count is kept:

- The pointer is incremented in Gray code. An even number of ones flips bit
  0, an odd number flips the bit above the lowest one (the top bit when it is
  the only one).
- The RAM address is ``{g[9] ^ g[8], g[7:0]}``, binary bit 8 and the Gray bits
  below it. It differs for any 512 consecutive counts, so write and read agree
  on every stored word.

The write side also keeps the pointer after the next write in ``tmr_reg``. The
full flag is a triplicated register loaded from two kept compares, one for
each outcome of the cycle's write, so the late write enable only drives the
last multiplexer. A stale read pointer only makes it conservative. With
``hit`` the lane holds 513 hits before it overflows.

A reset of either domain resets both sides of the FIFO at once and releases
each side on its own clock two cycles later. While a side is held, ``full``
or ``empty`` is asserted, so neither port takes a transfer. The alignment and
the count live in the link domain, so a processing reset alone flushes the
FIFO and the read pipeline and leaves the lane locked. A link reset alone
flushes the FIFO and restarts the sweep.

The EBR reads the head every processing cycle, at the read pointer that the
cycle leaves behind. It reads a new word at the same edge at which the second
synchroniser stage takes the word's write pointer, so the word is on the FIFO
output in the cycle in which ``empty`` falls. The write took place at least
one processing cycle before that read, when the first stage took the pointer.
A head with a zero syndrome is loaded into ``hit`` with the S rebuild in the
same cycle. Any other head is loaded into ``hit`` as read, with ``hit_valid``
low, and is corrected there in the next cycle while the FIFO is held, so a
corrected word takes one processing cycle more. Only the 7 offset bits and the
syndrome are kept beside ``hit`` for that cycle. The zero test is four LUT
levels behind the EBR output, because each syndrome bit covers at most 14 of
the 36 bits. The correction gives the same result as ``secded29_decode``. Every
column of the table has three ones, so a data bit is flipped when the syndrome
has weight three and contains that column's ones, and a weight-one syndrome is
a check-bit error with the data left as read. Any other syndrome is
uncorrectable and the word is dropped.

``fe_count`` is the count register in Gray code, through a triplicated
two-stage synchroniser and converted back. ``fe_count_valid`` follows the
synchronised lock flag one stage later, so it never rises on a count that is
still crossing after a relock.

Requests from ``clk_proc`` (``realign``, ``ecc_inject``) and events from the
link side cross as toggles through two flip-flops. A link event bit toggles at
most once per word, so each level lasts at least two processing cycles and no
event is lost. Neither the toggles nor their synchronisers are reset, because
a reset of one domain alone would turn every toggle that stands at 1 into a
false event. A reset therefore raises no event on either side.

Events
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - word error of a locked lane other than parity: type, sync or count, except
       an idle word that is the contact of a probe
   * - 1
     - parity error, hit discarded
   * - 2
     - FIFO SECDED corrected
   * - 3
     - FIFO SECDED uncorrectable, hit discarded
   * - 4
     - realign started (reload or sweep, not the first sweep after reset)
   * - 5
     - reserved, always 0
   * - 6
     - FIFO overflow, hit discarded
   * - 7
     - hit written into the FIFO

Latency
-------

Counted from the link cycle in which the gearbox presents the last nibble of a
hit's tail:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Gearbox output registered, word taken and checked, FIFO write
     - 3 link cycles
   * - Gray pointer synchronisation, EBR read of the new head
     - 1 to 2 processing cycles
   * - Zero syndrome test and S rebuild into ``hit``
     - 1 processing cycle (2 for a corrected word)

Measured in the testbench from the nominal end of the tail on the pin to
``hit_valid``, with ``hit_pop`` held high, the latency is 69 to 82 ns (5.5 to
6.5 processing cycles), depending on where the word ends against the
processing clock. A corrected word takes 12.5 ns more. The figure includes the
delay line (up to 3.2 ns). The data path budget allows the receiver 7 cycles
(87.5 ns), so the receiver is 0.5 to 1.5 cycles inside it.

``fe_count`` is unchanged. It shows a word 77 to 90 ns after the word's last
bit left the pin (4 link cycles and 3 processing cycles), so a hit can now
leave before ``fe_count`` shows its tail's count. A crossing counter loaded as
``fe_count + latency`` must count this lag and the lane delay in its latency.

Protected state
---------------

.. list-table::
   :header-rows: 1

   * - State
     - Protection
   * - state machine, voted tap, bit slip, word phase, cycle counter, count
       (in Gray code), tracking phase, probe side and move count
     - ``tmr_reg``, copies heal from the vote
   * - FIFO pointers (Gray only), FIFO full flag and the write pointer after
       the next
     - ``tmr_reg``
   * - Gray synchronisers (count, both FIFO pointers)
     - three copies of both stages, vote at the output
   * - FIFO contents
     - SECDED (36, 29)
   * - DELAYF tap counter
     - none, in the I/O cell
   * - plain copies of the slip (word multiplexer), of the locked state and of
       the count plus one
     - reloaded from the voted value every cycle, the count copy in every cycle
       in which the count does not change
   * - sweep, hunt and error-window counters, the sweep's edge record,
       tracking pace, word count, contact flags and the error count of an
       excursion, head register, pipeline, ``hit`` during a correction
     - none, flushed within a word, a probe or a sweep

The delay cell's own counter cannot be triplicated. An upset there moves the
sampling point until the error limit fires, which takes 4 errors within 64
words, and then the reload restores the voted tap. An upset of a sweep or
window counter costs at most one extra reload or sweep. An upset of a tracking
scratch register costs at most one wrong probe or one shift, which stays
inside the measured eye, or a reload through the error window.

Simulation models
-----------------

``sim/ecp5/DELAYF.v`` and ``sim/ecp5/IDDRX2F.v`` are behavioural models with
the primitives' port names. They are never synthesised.

- DELAYF: LOADN low (level) loads DEL_VALUE, each falling edge of MOVE steps
  the tap by one (DIRECTION low for more delay, high for less), saturating at
  0 and 127,
  and CFLAG flags the end in the current direction. The delay is a transport
  delay of 25 ps per tap (assumed). The edge and polarity details are taken
  as stated here and have not been checked against a characterised device.
- IDDRX2F: samples D on both ECLK edges and transfers the four bits on the
  rising SCLK edge, Q0 first in time. The internal latency is not modelled
  and ALIGNWD is not modelled.

Verification
------------

``tb/unit/link/run.sh`` builds ``tb/unit/link/link_rx_tb.sv`` with Verilator
and runs the cases of ``tests/cases/link_unit.txt`` (one per line: test,
channel delay in ps, seed, and optionally the closed region and the jitter in
ps and the phase wander in ppm). The serial source sends 12-bit words MSB
first with a channel delay, uniform jitter around every edge (200 ps peak to
peak by default) and a region around every edge in which the pin is random
(400 ps by default). Every received hit is compared field by field with the
expected hit, and the events are counted. Hits sent where a loss is allowed
(across a realign) may arrive, but only unchanged. After every lock the
sampling point is compared with the middle of the bit, computed from the
channel delay and the voted tap, and must be within 100 ps. The voted tap is
used because the cell is off centre during probes. A channel without jitter or
closed region need only keep 7 taps (175 ps) from the bit edge, as its voted
tap is chosen for room rather than for the middle of the bit.

The ``drift`` case wanders the channel delay after lock as a triangle of one
bit (2083 ps) peak to peak at the given rate, the waveform of the top-level
testbench, started at the lock rather than at time zero. It sends 10,000 hits
in full-lane bursts of 1 to 8 hits back to back (at most 16 crossings), each
followed by 1 to 4 idle crossings. The case fails on any lost or wrong hit and
on any realign.

The ``orphan_head`` case sends, after lock, 40 heads followed at once by the
head of a good hit, with about 100 crossings and 12 good hits between them,
so the single word error falls at a different point of the probe cycle each
time. Each must give one type event and no realign, and every good hit,
including the one after the orphan head, must arrive. It runs at channel
delays of 0, 600, 1500 and 24,600 ps, the first without jitter or closed
region, like the default lane of the top-level testbench.

Four further cases cover the lock of a sharp edge, the wait for the count,
resets and a slow drift:

- ``lock`` without jitter or closed region at 8 channel delays from 4,546 to
  4,756 ps in steps of 30 ps, for which tap 64 samples within about 100 ps of a
  bit edge. The case also fails when the lane needs more than one sweep.
- ``count_wait`` reloads a locked lane with 8 idle words whose sync field is
  bad and then sends 500 hits back to back without an idle pair. A sweep must
  start during the hits and count as a second realign event, and the lane must
  lock again once the idle words return. The case runs four rounds, which put
  the bad words at different points of the probe cycle and start the hits at
  two word offsets, so the wait for the count begins before a head and before
  a tail.
- ``reset_events`` sets the realign and hit-written toggles of a locked, idle
  lane to 1 (a requested realign and an odd number of hits), then resets the
  processing domain alone and the link domain alone. No event may follow
  either reset. Both resets change between clock edges, as the outputs of the
  control's reset registers do, because a change at the clock edge races the
  receiver's flip-flops in simulation and hides the fault.
- ``ramp`` drifts the channel by 1,200 ps at 10 ppm after lock, towards more
  delay when the voted tap is 60 or more and towards less otherwise, then holds
  it for 40 us. It sends one hit every 5 crossings, 1,280 in all, and fails on
  any lost or wrong hit, on a realign and on a further sweep.
  ``ramp_realign`` sends the same and fails only on a realign or a further
  sweep.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
     - Result
   * - ``lock``, 9 channel delays from 0 to 24.6 ns, 3 more with a closed
       region of 700 or 1400 ps and 300 ps jitter (eye down to 380 ps)
     - lock from any bit and word phase, sampling point at most 33 ps from the
       middle of the bit, 200 hits with 40% pop stalls, no error events
     - pass
   * - ``stamps``
     - S - T of 0, 1, 5, 15, 16, 17, 127, 128, 255, 256, 300 and 511, those
       above 127 leaving with S = T + 127 (hit trains of the other cases use
       0 to 6)
     - pass
   * - ``type_error``
     - a tail without head gives one type event, a parity error one parity
       event, both hits dropped, no realign
     - pass
   * - ``burst``
     - a half-bit step of the channel: one reload, then exactly one sweep,
       relock near the middle of the bit, hits correct afterwards
     - pass
   * - ``tap_upset``
     - one fabric tap copy forced: no effect. Delay cell counter bit 6 flipped:
       one reload to the voted tap, no sweep
     - pass
   * - ``ecc``
     - single injection corrected and delivered, double injection dropped
     - pass
   * - ``reset``
     - processing reset in mid-traffic keeps the lock and flushes the FIFO,
       link reset relocks, no hit valid in the first cycle after it
     - pass
   * - ``overflow``
     - 530 hits with no pop: 513 delivered in order, 17 overflow events,
       normal traffic afterwards
     - pass
   * - ``orphan_head``, 4 channels
     - 40 type events, no realign, every good hit delivered
     - pass (the receiver before the contact confirmation failed 3 of the 4
       with 2 reloads and a sweep)
   * - ``drift`` at 1, 3 and 10 ppm, channel 600 ps
     - no lost or wrong hit, no realign
     - fail, see below
   * - ``lock`` without jitter, 8 channels
     - as ``lock``, sampling point at least 175 ps from the edge, one sweep
     - pass. At 027d675 all 8 fail with voted tap 64, 936 to 1,028 ps from
       the middle of the bit, and lose hits in reloads.
   * - ``count_wait``, 4 channels
     - in every round a sweep during the hits, 2 realign events, relock
       afterwards
     - pass, the sweep starting 551 to 649 words after the first hit. At
       027d675 all 4 fail, with 1 or 2 rounds per channel that stay in the
       wait for the count through the hits.
   * - ``reset_events``, 2 channels
     - no event after a processing or a link reset
     - pass. At 027d675 both fail with events 4 and 7 once after the
       processing reset.
   * - ``ramp_realign``, 3 channels with 10 or 20 ps jitter
     - no realign, one sweep
     - pass. At 027d675 all 3 fail with two realigns and 465 to 567 lost
       hits.
   * - ``ramp``, 4 channels with 25 ps jitter
     - no lost or wrong hit, no realign
     - fail, see below

The figures below come from ``OUT=build/link/drift tb/unit/link/run.sh`` with
the three ``drift`` lines of the case file as arguments.

.. list-table:: Drift cases, 10,000 hits each
   :header-rows: 1

   * - Wander
     - Shifts
     - Lost
     - Wrong
     - Realigns
     - Smallest margin
   * - 1 ppm
     - 1
     - 1
     - 0
     - 0
     - 145 ps
   * - 3 ppm
     - 3
     - 6
     - 0
     - 0
     - 139 ps
   * - 10 ppm
     - 7
     - 16
     - 2
     - 0
     - 116 ps

Before the contact confirmation the same cases lost 1, 5 and 13 hits and
delivered 0, 2 and 5 wrong ones, with the same number of shifts. A shift now
waits for a second error, so a contact whose excursion has only one error
probes the same edge again, which puts a few more hits at risk.

The margin is the distance of the voted tap from the nearest edge of the open
eye of the testbench channel. Every lost or wrong hit falls on a contact. Some
contacts put two errors into one hit, because the random levels of the closed
region come from a simple generator whose low bits repeat, so a double error
is more likely than independent errors would make it. Without tracking, the
same channel lost 12 % of its hits at 1 ppm, 45 % at 3 ppm and 83 % at 10 ppm
(with lighter random traffic), in reloads and sweeps.

A build in which the centre is replaced by the run start plus 2 taps is caught
by the centre check (692 ps off centre), and its first probes towards the near
edge corrupt hits.

The ramp figures below come from ``OUT=build/link/ramp tb/unit/link/run.sh``
with the four ``ramp`` lines of the case file as arguments. Every lane makes
one contact, followed by one shift of 24 taps, and every lost or wrong hit
falls on that contact.

.. list-table:: Ramp cases, 1,280 hits each, 25 ps jitter
   :header-rows: 1

   * - Channel
     - Ramp
     - Lost
     - Wrong
     - Realigns
   * - 2,000 ps
     - -1,200 ps
     - 2
     - 2
     - 0
   * - 7,300 ps
     - +1,200 ps
     - 2
     - 0
     - 0
   * - 13,900 ps
     - +1,200 ps
     - 1
     - 0
     - 0
   * - 21,700 ps
     - +1,200 ps
     - 1
     - 0
     - 0

Timing and size
---------------

The delay cell and gearbox must sit in a pin-constrained I/O cell, so
nextpnr refuses ``--out-of-context`` for this unit (``DELAYF 'u_delay' must be
connected directly to top level input``). ``tb/unit/link/timing.sh 1 2 3 4``
places ``tb/unit/link/link_rx_timing.sv`` instead, with one netlist for all
seeds. The harness builds the clocks with ECLKSYNCB and CLKDIVF as on the
board. ``pad_i`` is placed on C4 (LVDS), the edge clock on G3 and ``clk_proc``
on H4, other ports go on free pins, and the frequency targets are 320, 160 and
107 MHz for the edge, link and processing clocks. The figures below come from
``OUT=build/link/t20 tb/unit/link/timing.sh 1 2 3``,
``OUT=build/link/t21 tb/unit/link/timing.sh 4 5 6`` and
``OUT=build/link/t22 tb/unit/link/timing.sh 7 8`` on the present RTL.

.. list-table::
   :header-rows: 1

   * - Seed
     - Link clock (target 160 MHz)
     - Processing clock (target 107 MHz)
   * - 1
     - 158.7 MHz
     - 115.1 MHz
   * - 2
     - 165.3 MHz
     - 114.7 MHz
   * - 3
     - 172.5 MHz
     - 117.3 MHz
   * - 4
     - 171.8 MHz
     - 115.7 MHz
   * - 5
     - 178.0 MHz
     - 116.1 MHz
   * - 6
     - 171.8 MHz
     - 117.7 MHz
   * - 7
     - 171.4 MHz
     - 114.8 MHz
   * - 8
     - 170.9 MHz
     - 116.6 MHz

Seed 1 misses the link clock by 1.3 MHz. Its worst path runs from the second
stage of the read pointer synchroniser through five LUTs of the FIFO's full
compare into the full flag (6.30 ns, 4.83 ns of it routing). That logic is the
same at 027d675, whose recorded figure for this seed is 173.2 MHz.

The processing clock is limited by the EBR clock-to-output (4.3 ns) and the
LUT levels of the zero syndrome test into ``hit_valid``. The syndrome groups
carry ``keep``, and so do the other sources of ``hit_valid``, which leaves the
zero test to meet them in the last LUT. Without the second ``keep`` the lane
took about 45 LUT4s fewer, but seeds 1 to 8 reached only 107.8 to 114.8 MHz.

On the link clock the longest paths run from the word checks and the voted
tracking phase into the state, slip and tap registers. The word type flags
are registered with the word, the alignment step is applied a cycle after the
check, the tracker's phase decodes and the shift step of the voted tap are
registered a cycle ahead, and the error window is a single flag. Q + 2 and
S - 1 are registered because they change only with a sweep.

Hold is not reported by this run, and the clock crossings are not constrained
in it (their longest routed paths are about 2 ns).

The size comes from ``flow/synth.sh link_rx build/link/synth -GLANE=2``
(``stat`` after ``synth_ecp5``), counting LUT4-equivalents as LUT4 + 2 x CCU2C:

.. list-table::
   :header-rows: 1

   * - Build
     - LUT4
     - CCU2C
     - LUT4-equivalents
     - Flip-flops
     - EBR
   * - 027d675
     - 837
     - 48
     - 933
     - 715
     - 1
   * - now
     - 943
     - 48
     - 1,039
     - 729
     - 1
   * - budget per lane
     -
     -
     - 600
     - 550
     - 1

Synthesised alone, ``link_align`` takes 512 LUT4s, 42 carry cells and 304
flip-flops (504, 42 and 290 at 027d675) and ``link_fifo`` 153 LUT4s and no
carry cells. The edge record of the sweep, the error count of an excursion and
the shared word count of the wait for the lock add the 14 flip-flops. The lane
as a whole measured 106 LUT4s more than at 027d675, against 8 for
``link_align`` alone, and its LUT4 count moves widely with small changes (see
below). The size is held down by:

- the FIFO keeps Gray pointers only, so the binary read and write pointers
  (60 flip-flops in copies) and their incrementers are gone, and the RAM
  address needs no conversion
- the count is held in Gray code, which drops the second triplicated copy
  that fed the crossing (36 flip-flops)
- the stamp extension needs one 9-bit addition at the tail and 10 registered
  bits instead of 38
- counters share one register where their uses never overlap (clean words,
  reload moves and tracking words), the reload guard reuses the word counter,
  and counters clear on the flip-flops' own set/reset input
- the sweep compares the run with the best length for equality, small
  constant compares are decoded from bits, and the tap and move counts share
  one adder each
- a corrected word is fixed inside ``hit``, which drops a 29-bit holding
  register, and the column decode uses the weight of the syndrome

The lane stays above its budget. The triplicated state alone takes 399
flip-flops in copies and 101 LUT4s of votes:

.. list-table::
   :header-rows: 1

   * - Triplicated state
     - Flip-flops in copies
   * - alignment state, tap, slip, phase, cycle, count, tracking
     - 114
   * - synchroniser of the count
     - 72
   * - FIFO pointers, pointer after the next write, full flag
     - 93
   * - FIFO pointer synchronisers
     - 120

That leaves 151 flip-flops of the 550 budget for the gearbox window, the
word and check registers, the sweep and tracking scratch, the read pipeline
with ``hit``, the request, event and status crossings and the FIFO reset
synchronisers, which need 330. On the LUT side ``link_align`` (596
LUT4-equivalents alone, with its votes, of which phase tracking is about 90)
and the SECDED encode, zero test and correction (about 130) are the largest
items. The LUT4 count of the lane moves by up to about 70 with a change of one
expression elsewhere in the netlist, so single items smaller than that cannot
be measured by removal. The netlist check (``flow/check_tmr.py --expect 17``)
finds the 17 triplicated registers with three equal copies each.

Known issues
------------

- Phase tracking loses or corrupts hits at contacts, so the requirement that
  no hit be lost is not met by a lane that wanders further than the margin of
  its lock. The ``drift`` cases fail with 1, 6 and 16 lost and 0, 0 and 2
  wrong hits out of 10,000 at 1, 3 and 10 ppm, and each ``ramp`` case loses 1
  or 2 of 1,280 hits at its one contact. A probe cannot be kept to idle words,
  because the type of a word is known only a word and a half after it is
  sampled, while an excursion lasts about 20 words, and a lane has a single
  sampler.
- Two word errors of the link in one excursion, or in two excursions in a row
  on the same side, still count as a confirmed contact and shift the voted
  tap. In a channel without jitter such a shift can cross the bit edge and
  cost a reload.
- The first 4 errors of a link burst that begins in an excursion are taken
  for a contact and not counted towards a reload. A contact that spoils more
  than 4 words in one excursion still counts its further errors, which no
  unit case has shown.
- The tracker cannot wrap by a whole bit, so a one-bit wander that runs the
  voted tap out of the delay range still ends in a reload or sweep. The
  ``drift`` cases use a channel delay with room for the full wander. In the
  top-level ``drift_lanes`` case the 10 ppm lane (lane 2) sees its last edge
  at tap 80 and needs about 60 taps of room below its voted tap after the
  lock. It passes with tap 64, but a tap half a bit from that edge (38) runs
  out at tap 0 and disables the output.
- The ``drift`` and ``ramp`` cases start the wander at the lock. The top-level
  testbench wanders from time zero, so there the sweep itself sees the eye
  move (up to 2 ns during a sweep at 10 ppm) and Q and S come from a distorted
  width. A lane without jitter then keeps an edge that has moved since the
  sweep saw it. The unit testbench runs such a sweep with ``+wander=PPM``. At
  5 and 10 ppm in either direction, channels 0, 300, 900 and 1,500 ps and
  seed 91, 2 of the 16 ``lock`` runs voted a tap 91 and 135 ps from an edge
  and lost hits, against 1 of 16 at 027d675. These runs are not in the case
  file.
- Except in the ``reset_events`` case, the unit testbench changes its resets
  at the clock edge, which races the receiver's flip-flops in simulation. The
  ``reset`` case therefore does not see the event fault that ``reset_events``
  shows.
- The lane uses 1,039 LUT4-equivalents and 729 flip-flops against a budget of
  600 and 550. The triplicated state alone needs 399 flip-flops.
- The unit is timed in a placement harness with real pins, not out of context.
  Seed 1 of the harness misses the link clock target (158.7 MHz against 160)
  on the FIFO's full compare.
- The DELAYF step, edge behaviour, MOVE and DIRECTION timing and the IDDRX2F
  bit order in the models are assumed and not checked against hardware. In
  particular, a real delay cell may glitch when its tap changes under data.
- Hold timing is not reported by the unit run, and the crossings are left to
  the top-level constraints. The read side now depends on the EBR returning a
  word written at least one processing cycle earlier on the other clock, which
  the top-level constraints must bound.
- ``hit_pop`` now reaches the EBR read address through the read pointer
  increment, which lengthens the path from the consumer.
- A sweep with reload and count lock takes about 200 us of simulated time,
  which every top-level simulation spends before the lanes lock.
- The generated package uses unpacked array parameters, which Icarus Verilog
  13 does not accept, so the unit has not been run four-state in Icarus.
