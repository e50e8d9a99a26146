Board interface
===============

The board has 30 LVDS pairs on the left and right banks at 2.5 V and a slow
control group on the top banks at 3.3 V. The front ends send hits on 16 input
lanes and receive four copies of the 40 MHz crossing clock. The sector
collector receives eight output lanes and a forwarded clock. A slow-control
chip reads and writes the registers over SPI. Formats of the lane words,
primitives and output frames are given in the specification (sections "Lane
format" and "Ghosts, matching and output") and are not repeated here.

Ports and pins
--------------

Each LVDS port is placed on the true pin of its pair, and the complement pin is
taken by the I/O cell. The LPF names the standard ``LVDS``, which is the
device's 2.5 V LVDS standard (LVDS25). Output pairs sit on A/B pairs, which
have true LVDS drivers. Input pairs use C/D pairs where possible, so that A/B
pairs stay free.

Every LVDS input (the timing pair and the 16 lanes) is terminated with 100 ohm
across the pair on the board, next to the pins (assumed board feature). The
on-chip termination (``DIFFRESISTOR=100``), which banks 2, 3, 6 and 7 provide,
is not used, so the LPF sets none and the pin check does not look for it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Pin (true, complement)
     - Bank
     - Standard
     - Use
   * - ``clk_bx_i``
     - in
     - U16, T17
     - 3
     - LVDS
     - 40 MHz timing pair, LRC PLL reference input
   * - ``lane_i[0]`` to ``lane_i[7]``
     - in
     - B5 C5, A3 B3, C3 D3, E5 F5, B2 C2, D2 E1, H5 H3, F2 E2
     - 7
     - LVDS
     - superlayer 0 lanes, 480 Mb/s
   * - ``lane_i[8]`` to ``lane_i[15]``
     - in
     - L19 M19, L18 M18, N18 P17, R16 R17, P19 P18, T20 U20, U19 T18, N17 P16
     - 3
     - LVDS
     - superlayer 1 lanes, 480 Mb/s
   * - ``lane_o[0]`` to ``lane_o[7]``
     - out
     - C18 D17, D18 E17, F17 G18, H18 H17, K16 K17, C20 D19, E20 F19, G19 H20
     - 2
     - LVDS
     - output lanes, 480 Mb/s
   * - ``clk_o``
     - out
     - J19, K19
     - 2
     - LVDS
     - forwarded crossing clock
   * - ``fe_clk_o[0]``, ``fe_clk_o[1]``
     - out
     - G2 F1, J4 J5
     - 6
     - LVDS
     - front-end clocks, left
   * - ``fe_clk_o[2]``, ``fe_clk_o[3]``
     - out
     - L20 M20, L16 L17
     - 3
     - LVDS
     - front-end clocks, right
   * - ``clk_osc_i``
     - in
     - B11 (PCLKT0_0)
     - 0
     - LVCMOS33
     - 50 MHz oscillator
   * - ``spi_sclk_i``, ``spi_cs_n_i``, ``spi_mosi_i``
     - in
     - E7, D7, C6
     - 0
     - LVCMOS33
     - SPI, chip select pulled up
   * - ``spi_miso_o``
     - out
     - C7
     - 0
     - LVCMOS33
     - SPI
   * - ``status_o[0]`` to ``status_o[3]``
     - out
     - A12, A13, B13, C13
     - 1
     - LVCMOS33
     - status pins
   * - ``reconfig_n_o``
     - out
     - D13
     - 1
     - LVCMOS33
     - reconfiguration request, tied to PROGRAMN (assumed board net)

``flow/check_pins.py`` checks this plan against the package database: every
port bit has one LOCATE and one IOBUF, LVDS sits only in banks 2, 3, 6 and 7
and LVCMOS33 only in banks 0 and 1, no bank mixes voltages, every differential
port is on a true pin with its complement free, LVDS outputs are on A/B pairs,
each lane and clock is on its side, and every clock has a FREQUENCY.

The front-end clocks are the PLL's 40 MHz output sent through an ODDRX1F (high
for the first half of the period), so their edges leave from the I/O cell.
Their phase against the timing pair is not calibrated.

.. list-table:: Status pins
   :header-rows: 1

   * - Pin
     - High when
   * - ``status_o[0]``
     - clocks good (monitor in run state)
   * - ``status_o[1]``
     - output enabled (every enabled lane agrees with the crossing counter)
   * - ``status_o[2]``
     - any bit of STICKY is set
   * - ``status_o[3]``
     - heartbeat, toggles every 2^24 control cycles (about 1.5 Hz)

SPI protocol
------------

The port is an SPI slave in mode 0 (SCLK idles low, data sampled on the rising
edge). The pins are sampled in the 50 MHz control clock, which sets the limits
below.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - SCLK frequency
     - at most 10 MHz, high and low each at least 45 ns
   * - CS_n low to first SCLK rise
     - at least 100 ns
   * - CS_n high between frames
     - at least 200 ns
   * - MISO valid after SCLK rise
     - at most 80 ns (three control cycles and the pad)

A frame is a command byte, a 16-bit register address and 32 data bits, most
significant bit first. A read has one dummy byte between the address and the
data, during which the register is fetched.

.. list-table::
   :header-rows: 1

   * - Command
     - Byte
     - MOSI after the command
     - MISO
     - Bits
   * - write
     - 0x02
     - address, data
     - zero
     - 56
   * - read
     - 0x03
     - address, dummy byte
     - data from the 33rd SCLK rise onwards
     - 64

MISO changes just after each rising edge rather than on the falling edge, so
the master samples a bit that has been stable for most of a period. A write
takes effect on the 56th rising edge and is dropped if CS_n rises earlier.
Other command bytes are ignored. A frame that started while control was in
reset is ignored until CS_n goes high.

Output lane timing
------------------

The eight output lanes and the forwarded clock leave through nine ODDRX2F
cells in bank 2, all driven by the right edge clock ``eclk_r`` (240 MHz) and
``sclk_r`` (120 MHz). A bit lasts 2,083 ps. The forwarded clock rises with the
first bit of each lane word and falls with the seventh, so clock and data
edges are aligned at the pins. We assume that the collector multiplies the
forwarded clock by 12 and samples every lane in the middle of each bit, as the
top-level testbench does. Figures marked assumed come neither from the
device's data nor from this design, and must be replaced by those of the
board, the cable and the collector.

.. list-table:: Bit budget
   :header-rows: 1

   * - Term
     - Figure, ps
     - Source
   * - Bit time at 480 Mb/s
     - 2,083
     -
   * - Data edge against forwarded clock edge at the pins (tDIB + tDIA)
     - 320
     - 160 each, ECP5 and ECP5-5G Family Data Sheet, section External
       Switching Characteristics, generic DDRX2 outputs with clock and data
       aligned at the pin, as quoted in ECP5 and ECP5-5G High-Speed I/O
       Interface, section DDR Clock to Out Constraints for Transmit Interfaces
   * - Package skew between the nine pairs
     - 0
     - contained in tDIA and tDIB, which are given at the pins
   * - Board trace skew between the nine pairs
     - 50, assumed
     - length matched to about 7 mm
   * - Cable and connector skew between the nine pairs
     - 100, assumed
     -
   * - PLL output jitter, peak to peak
     - 200, assumed
     - not yet taken from the data sheet, section sysCLOCK PLL Timing
   * - Data-dependent jitter of driver, board and cable, peak to peak
     - 150, assumed
     -
   * - Collector setup
     - 320, assumed
     - the device's own figure for a centred DDRX2 input at 400 MHz, as
       quoted in the same note, section Receive Centered Interface
   * - Collector hold
     - 320, assumed
     - as for setup
   * - Collector sampling point, placement error
     - 200, assumed
     - 100 either way
   * - Sum of the terms
     - 1,660
     -
   * - Margin
     - 423
     - 20 % of a bit

The terms are added linearly, which is pessimistic for the random part of the
jitter. The PLL jitter is counted in full, because the collector's multiplying
PLL filters the jitter of the forwarded clock but not that of the data. The
quoted tDIA and tDIB are given for the 400 MHz maximum edge clock, and we use
them unchanged at 240 MHz. All nine cells are driven from the one edge clock.
No routed netlist of the board exists yet, so their placement and edge-clock
connection have not been seen.

The output phase is the time from the timing pair's edge at U16 to the rising
edge of the forwarded clock at J19. The collector, like the testbench, is
assumed to count a frame in the crossing whose edge lies within half a
crossing (12.5 ns) of the frame's start.

.. list-table:: Output phase
   :header-rows: 1

   * - Term
     - Figure, ns
     - Source
   * - Top-level testbench and netlist smoke test
     - 0
     - ``runs/smoke-cc9b7ea.md``, the PLL models put ``sclk_r`` on the timing
       pair's edge
   * - ``sclk_r`` one edge-clock period off the crossing edge
     - -4.17 to +4.17
     - control section of the specification, latency to the pins
   * - Timing pair input buffer, PLL static phase offset, edge clock, ODDRX2F
       and output buffer
     - +2.0 to +6.0, assumed
     - the PLL feeds back from CLKOP inside the device, so none of these is
       compensated
   * - Jitter of the timing pair and the PLL
     - -0.2 to +0.2, assumed
     -
   * - Output phase on the board
     - -2.4 to +10.4
     -
   * - Margin to half a crossing
     - 2.1 late, 10.1 early
     -

The late margin of 2.1 ns rests on the assumed device path. The ``sclk_r``
term is not fixed by the design, so a collector that calibrates the phase once
must allow for all of its 8.3 ns.

Register map
------------

Registers are 32 bits wide and addressed by word. Bits and addresses not
listed read as zero and are ignored on write. Addresses below 0x0100 are held
in the control clock
and answer at once. Addresses from 0x0100 are in the processing clock and are
reached through a bus bridge within the dummy byte. Access types are RO (read
only), RW, WO (write only, reads zero) and W1C (write one to clear).

.. list-table:: Control registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x44545401
     - board identifier and version
   * - 0x0001
     - CONTROL
     - WO
     - 0
     - see below
   * - 0x0002
     - STATUS
     - RO
     - see below
     - see below
   * - 0x0003
     - STICKY
     - W1C
     - 0
     - see below
   * - 0x0004
     - THRESHOLD
     - RW
     - 4
     - [2:0] peak threshold (layers)
   * - 0x0005
     - CHI2_CUT
     - RW
     - 256
     - [15:0] chi-square cut in u^2
   * - 0x0006
     - PRUNE_TOL
     - RW
     - 48
     - [9:0] pruning tolerance in u
   * - 0x0007
     - MATCH_WINDOW
     - RW
     - 256
     - [11:0] superlayer match window in u
   * - 0x0008
     - BX_LOAD
     - RW
     - 0x00000400
     - [3:0] reference lane, [10:8] reference lane latency in crossings (4 for
       a lane without extra delay, 5 from 25 ns and 6 from 50 ns of extra delay)
   * - 0x0009
     - LANE_MASK
     - RW
     - 0x0000FFFF
     - [15:0] lanes that must agree before the output is enabled
   * - 0x000A
     - SPY_ENABLE
     - RW
     - 0x1F
     - [4:0] capture on for hits 0, hits 1, segments 0, segments 1, frames
   * - 0x000B
     - ECC_INJECT
     - WO
     - 0
     - [2c] single and [2c+1] double bit flip for RAM class c
   * - 0x000C
     - TBL_ADDR
     - RW
     - 0
     - [6:0] projection table entry
   * - 0x000D
     - TBL_CMD
     - WO, RO
     - 0
     - write [1:0]: 1 load both tables, 2 read superlayer 0, 3 read superlayer 1; read [0] bridge busy
   * - 0x0010 to 0x0013
     - TBL_DATA
     - RW
     - 0
     - entry bits 31:0, 63:32, 95:64 and 111:96

.. list-table:: CONTROL (0x0001)
   :header-rows: 1

   * - Bit
     - Action when written with one
   * - 0
     - reset the processing clock domain (5.1 us)
   * - 1
     - reset the right link clock domain
   * - 2
     - reset the left link clock domain
   * - 3
     - realign every lane
   * - 4
     - histogram clear sweep
   * - 5
     - clear every event counter
   * - 6
     - reload the crossing counter from the reference lane
   * - 7
     - clear STICKY and PROC_STICKY
   * - 8
     - request reconfiguration, only when bits 31:16 hold 0xB007

.. list-table:: STATUS (0x0002)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - clocks good
   * - 1
     - processing, right link and left link clocks all active
   * - 2
     - right PLL lock
   * - 3
     - left PLL lock
   * - 5:4
     - monitor state: 0 lost, also while the 16 good windows are counted; 1
       the 128-cycle wait after the release; 2 running
   * - 6
     - output enabled
   * - 7
     - right link crossing counter aligned
   * - 10:8
     - reset requested for processing, right link, left link
   * - 11
     - bus bridge busy

.. list-table:: STICKY (0x0003)
   :header-rows: 1

   * - Bit
     - Set by
   * - 0
     - loss of a clock or of PLL lock
   * - 1
     - a processing-side access refused or timed out (read returned zero)
   * - 2
     - disagreement between copies of a triplicated control register
   * - 3
     - the right link crossing counter out of alignment for 16 control cycles while the output was enabled

.. list-table:: RAM classes of ECC_INJECT
   :header-rows: 1

   * - Class
     - RAMs
   * - 0
     - lane FIFOs
   * - 1
     - projection tables
   * - 2
     - histogram ways
   * - 3
     - segment finder RAMs
   * - 4
     - none, the correlator holds no RAM
   * - 5
     - spy buffers
   * - 6
     - event counter RAM

An injection flips one bit (single) or two bits (double) of the next word
written into every RAM of the class. Requests for one class made before its
next write take effect once. Each unit's section names the bits it flips.

.. list-table:: Processing-side registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0100
     - BX_STATUS
     - RO
     - [11:0] bx, [12] ph, [16] counter loaded, [17] output enabled, [18] reference lane agrees
   * - 0x0101
     - LANE_STATUS
     - RO
     - [15:0] locked, [31:16] agreeing
   * - 0x0102
     - PROC_STICKY
     - RO
     - see below, cleared by CONTROL bit 7
   * - 0x0103
     - SWEEP
     - RO
     - [1:0] histogram clear sweep running, per superlayer
   * - 0x0110 + lane
     - LANE
     - RO
     - [6:0] delay tap, [8] locked, [9] agrees, [27:16] last front-end count
   * - 0x0120 + channel
     - SPY_PTR
     - RO
     - [9:0] next entry to be written, [15] ring has wrapped
   * - 0x1000 + index
     - COUNTER
     - RO
     - 32-bit saturating event count
   * - 0x4000, 0x5000
     - SPY_HIT
     - RO
     - hits of superlayer 0 and 1, address bits [10:1] entry, [0] half
   * - 0x6000, 0x7000
     - SPY_SEG
     - RO
     - segments of superlayer 0 and 1, [11:3] entry, [2:1] word, [0] half
   * - 0x8000
     - SPY_FRAME
     - RO
     - sent frames, [10:2] entry, [1] word, [0] half

.. list-table:: PROC_STICKY (0x0102)
   :header-rows: 1

   * - Bit
     - Set by
   * - 0, 1
     - event counter word corrected, uncorrectable
   * - 2, 3
     - spy word corrected, uncorrectable (on read). A read of an
       uncorrectable word returns the word as stored.
   * - 4
     - disagreement between copies in the processing clock
   * - 5
     - crossing counter reload, requested or after a phase slip against
       ``clk_fe``
   * - 6
     - output disabled again after it was enabled

Event counters are numbered by unit, with eight event bits per unit instance.
The meaning of each bit is given in the owning unit's section of the
specification. The counters count from power-up and through a clock return.
The histogram's scans before its first clear sweep therefore count
uncorrectable words, and the framer counts crossing mismatches until
``bx_link`` is aligned. CONTROL bit 5 clears them once the output is enabled.

.. list-table::
   :header-rows: 1

   * - Index
     - Events
   * - 0 to 127
     - link receiver of lane n at 8 n
   * - 128 to 143
     - vote generator of superlayer s at 128 + 8 s
   * - 144 to 159
     - histogram of superlayer s at 144 + 8 s
   * - 160 to 175
     - segment finder of superlayer s at 160 + 8 s
   * - 176 to 183
     - correlator
   * - 184, 185
     - output framer: frame crossing mismatch, frame sent

A spy word is 64 bits, read as two halves (half 0 holds bits 31:0). Each entry
carries the value of bx when it was captured.

.. list-table::
   :header-rows: 1

   * - Channel
     - Entries
     - Words
   * - hits (accepted by the vote generator)
     - 1024
     - word 0: [63:52] bx, [36:0] hit record
   * - segments
     - 512
     - word 0: segment bits 63:0, word 1: bits 127:64, word 2: [63:52] bx, [2:0] bits 130:128
   * - frames with at least one valid primitive
     - 512
     - word 0: frame bits 63:0, word 1: [63:52] bx, [31:0] bits 95:64

.. list-table:: Hit record (37 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 36:35
     - layer
   * - 34:29
     - column
   * - 28:17
     - stamp T
   * - 16:12
     - fine time
   * - 11:0
     - lane start S, stored as ``T + min(S - T, 127)``

.. list-table:: Segment (131 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 130:119
     - crossing t0
   * - 118
     - candidate rank
   * - 117:115
     - hit count
   * - 114:99
     - x_ref in u
   * - 98:88
     - tan theta in 1/512, two's complement
   * - 87:72
     - chi2 in u^2
   * - 18 l + 17 : 18 l
     - hit of layer l (0 to 3): {valid, column, T mod 64, fine}

What is seen at the ports
-------------------------

In normal operation the output lanes carry one frame per crossing. The frame
of crossing T starts in crossing T + 48 of the front ends' count, with the
rising edge of the forwarded clock on the timing pair's edge (in simulation
exactly, on the board plus the difference of the output and input paths).
The first bit of each lane leaves with that edge. Frames stay
empty (valid flags and primitives zero, crossing field as usual) until the
crossing counter has been loaded from the reference lane and every lane in
LANE_MASK is locked and agrees, that is, bx minus its front-end count is 0 to
6 in the cycle in which that count changes. A lane that falls out of agreement empties the frames again until it
returns.

A configuration write reaches the processing clock within 1 us (the
configuration loop's period is about 12 control cycles). All fields of one
write arrive together and writes arrive in order. The crossing at which a new
value takes effect is free, so a slot group in flight can be processed with
either value. When a run must be exact, the configuration should be written
before a processing reset, which restarts the data path with the new values.

Where two requests meet on one resource, the outcome is:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Event pulses and a counter read
     - The read returns the stored count, which trails the events by at most
       one sweep (186 processing cycles). No event is lost. A read in the
       cycle the sweep writes the same counter returns the older value.
   * - Event pulses and a counter clear
     - Events before the sweep visits a counter in the clearing round are
       dropped, later ones are counted.
   * - Capture and a spy read of the same entry
     - The read returns the entry as captured up to and including the cycle
       of the request, so a read in the capture cycle of its entry returns the
       new entry. A channel should be frozen with SPY_ENABLE before it is
       read, because a running ring overwrites its oldest entries.
   * - Table load while the scrubber runs
     - See the vote generator's section of the specification.
   * - Votes and scan on one histogram word
     - See the histogram section of the specification.
   * - Clock-return sequence and an SPI access
     - The recovery pulses go first. A read queued behind them can miss the
       dummy byte, return zero and set STICKY bit 1.
   * - Two processing-side accesses
     - Not possible over one SPI port. A second one arriving while the first
       is still queued is refused.
   * - Processing reset and other CONTROL bits in one write
     - The reset wins. Bits 3 to 6 and the PROC_STICKY part of bit 7 are lost,
       and STICKY bit 1 is set once their transfer times out.
   * - Processing reset and an access to 0x0100 or above
     - Refused while the reset is requested (reads return zero, STICKY bit 1).
       An access in the first control cycle after the request drops is carried
       out once the domain leaves reset.

While a domain is in reset, no port behind it accepts a transfer. The reset of
each domain alone and the clock-loss sequence are described in the control
section of the specification.
