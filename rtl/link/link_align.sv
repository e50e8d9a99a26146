// Lane word alignment, eye centring, count lock and hit deframing on the link clock.
module link_align #(
  parameter int DWELL_WORDS  = 100,  // longest dwell on one tap during the sweep
  parameter int ERR_LIMIT    = 4,    // errors within ERR_WINDOW words that start a realign
  parameter int ERR_WINDOW   = 64
) (
  input  logic        sclk,
  input  logic [2:0]  rst_tmr,
  input  logic        rst,

  // GEARBOX AND DELAY CELL
  input  logic [3:0]  nibble,         // {Q0, Q1, Q2, Q3}, Q0 first on the wire
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,

  // CONTROL AND STATUS
  input  logic        realign,        // one-cycle request, restarts the sweep
  output logic        locked,
  output logic [6:0]  tap,
  output logic [11:0] count_gray,     // front-end count of the last word taken in, Gray code
  output logic        evt_type,
  output logic        evt_parity,
  output logic        evt_realign,

  // HITS
  output logic        hit_strobe,
  output logic [28:0] hit_packed      // {column[4:0], fine, T, min(S - T, 127)}
);

  // Word counts that the counters below decode as single bits or equalities
  localparam int SETTLE_WORDS = 4;    // words ignored after every tap change or reload
  localparam int CLEAN_WORDS  = 32;   // error-free words that make a tap good or end a hunt
  localparam int HUNT_LIMIT   = 512;  // words allowed for the hunt and again for the count
  localparam int CENTRE_WORDS = 8;    // words at the centre between two probes
  localparam int PROBE_WORDS  = 4;    // words at the full probe offset
  localparam int FLUSH_WORDS  = 2;    // words still in flight from the probe after its return
  localparam int PROBE_ERRORS = 4;    // errors of one excursion left out of the error window

  typedef enum logic [3:0] {
    ST_LOAD   = 4'd0,   // sweep start, delay cell to tap 0
    ST_DWELL  = 4'd1,   // measure one tap
    ST_STEP   = 4'd2,   // one tap up
    ST_PICK   = 4'd3,   // centre of the widest run
    ST_RELOAD = 4'd4,   // delay cell to tap 0 before moving to the voted tap
    ST_MOVE   = 4'd5,
    ST_HUNT   = 4'd6,   // bit slip and word phase
    ST_COUNT  = 4'd7,   // wait for a low and high idle pair
    ST_LOCKED = 4'd8
  } state_t;

  typedef enum logic [2:0] {
    TR_CENTRE = 3'd0,   // cell at the voted tap, errors count for the window
    TR_OUT    = 3'd1,   // one tap per move away from the centre
    TR_PROBE  = 3'd2,
    TR_BACK   = 3'd3,
    TR_FLUSH  = 3'd4,   // words sampled off centre still in the pipeline
    TR_SHIFT  = 3'd5    // centre away from the side that failed, one tap per move
  } track_t;

  localparam logic [3:0] SYNC = 4'b1101;

  // PROTECTED ALIGNMENT STATE
  logic [3:0]  state_q, state_d;
  logic [6:0]  tap_q, tap_d;
  logic [1:0]  slip_q, slip_d;
  logic [1:0]  phase_q, phase_d;
  logic [1:0]  cycle_q, cycle_d;
  logic [11:0] count_q, count_d;    // in Gray code
  logic [2:0]  track_q, track_d;
  logic        side_q, side_d;     // probe side, 1 for more delay
  logic [4:0]  offset_q, offset_d; // moves done in the current excursion or shift

  // Copy mismatch flags are not reported by this unit.
  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.WIDTH(4))  u_state (.clk(sclk), .rst(rst_tmr), .en(1'b1), .d(state_d), .q(state_q), .mismatch());
  tmr_reg #(.WIDTH(7))  u_tap   (.clk(sclk), .rst(rst_tmr), .en(1'b1), .d(tap_d),   .q(tap_q),   .mismatch());
  tmr_reg #(.WIDTH(2))  u_slip  (.clk(sclk), .rst(rst_tmr), .en(1'b1), .d(slip_d),  .q(slip_q),  .mismatch());
  tmr_reg #(.WIDTH(2))  u_phase (.clk(sclk), .rst(rst_tmr), .en(1'b1), .d(phase_d), .q(phase_q), .mismatch());
  tmr_reg #(.WIDTH(2))  u_cycle (.clk(sclk), .rst(rst_tmr), .en(1'b1), .d(cycle_d), .q(cycle_q), .mismatch());
  tmr_reg #(.WIDTH(12)) u_count (.clk(sclk), .rst(rst_tmr), .en(1'b1), .d(count_d), .q(count_q), .mismatch());
  tmr_reg #(.WIDTH(9))  u_track (.clk(sclk), .rst(rst_tmr), .en(1'b1),
                                 .d({track_d, side_d, offset_d}), .q({track_q, side_q, offset_q}), .mismatch());
  /* verilator lint_on PINCONNECTEMPTY */

  state_t state;
  assign state = state_t'(state_q);

  // GEARBOX
  // The gearbox output is registered before any logic because the route out of the I/O cell
  // takes most of a link cycle.
  logic [3:0]  nibble_q;
  logic [10:0] window;
  logic [14:0] stream;
  logic [11:0] word;
  logic        word_strobe;

  assign stream = {window, nibble_q};

  always_ff @(posedge sclk) begin
    nibble_q <= nibble;
    window   <= stream[10:0];
  end

  // The word multiplexer uses a plain copy of the slip, loaded from the next value like the
  // three protected copies, so the vote stays out of this path. An upset copy is reloaded in
  // the next cycle.
  logic [1:0] slip_select;

  always_ff @(posedge sclk)
    slip_select <= slip_d;

  assign word_strobe = cycle_q == phase_q;

  always_comb
    case (slip_select)
      2'd0:    word = stream[11:0];
      2'd1:    word = stream[12:1];
      2'd2:    word = stream[13:2];
      default: word = stream[14:3];
    endcase

  always_comb
    case (cycle_q)
      2'd0:    cycle_d = 2'd1;
      2'd1:    cycle_d = 2'd2;
      default: cycle_d = 2'd0;
    endcase

  // WORD CLASSIFICATION
  // Field checks and the stamp extension are registered one cycle ahead of the state machine,
  // and the word itself is held until the next one. Words are three cycles apart when the
  // alignment is fixed, so the head and count they use are settled by then.
  logic        pending;          // a head is waiting for its tail
  logic [9:0]  head;
  logic [11:0] next_count;
  logic [5:1]  low_count;
  logic        count_step, count_load;   // the count takes next_count or the idle pair next cycle
  logic [11:0] count_binary, count_pair;

  logic        check_strobe;
  logic [10:0] check_word;       // type bit 11 is kept only as the flags below
  logic        is_idle, is_head, is_tail;
  logic        idle_bad, count_error, parity_odd;
  logic [2:0]  stamp_top;        // T[11:9]
  logic [6:0]  hit_offset;

  // STAMP EXTENSION
  // At the tail the count is one past the head's S, so S[8:0] - stamp = next_count + ~stamp in
  // nine bits. Its carry is set when no borrow reaches T[11:9], and T[8:0] is the stamp itself.
  logic [8:0]  tail_stamp;
  logic [9:0]  stamp_sum;

  assign tail_stamp = {head[4:0], word[9:6]};
  assign stamp_sum  = {1'b0, next_count[8:0]} + {1'b0, ~tail_stamp};

  // COUNT
  // The count is held in Gray code, so it crosses to the processing clock without a second
  // triplicated copy. It is loaded in the cycle after the check, which is when a Gray copy of
  // a binary count would have changed. next_count runs one ahead of it meanwhile, and is
  // rebuilt from the voted count in every other cycle.
  always_comb
    for (int i = 0; i < 12; i++) count_binary[i] = ^(count_q >> i);

  assign count_pair = {check_word[5:0], low_count, 1'b1};

  always_comb begin
    count_d = count_q;
    if (count_step)      count_d = next_count ^ (next_count >> 1);
    else if (count_load) count_d = count_pair ^ (count_pair >> 1);
  end

  always_ff @(posedge sclk) begin
    next_count   <= (count_step ? next_count : count_load ? count_pair : count_binary) + 12'd1;
    check_strobe <= word_strobe;
    if (word_strobe) begin
      check_word  <= word[10:0];
      is_idle     <= !word[11];
      is_head     <= word[11:10] == 2'b10;
      is_tail     <= word[11:10] == 2'b11;
      idle_bad    <= !word[11] && (word[9:6] != SYNC || (!word[10] && word[0]));
      count_error <= !word[11] && ((word[10] != next_count[0])
                  || (word[5:0] != (word[10] ? next_count[11:6] : next_count[5:0])));
      parity_odd  <= ^{head, word[9:0]};
      stamp_top   <= stamp_sum[9] ? next_count[11:9] : next_count[11:9] - 3'd1;
      hit_offset  <= (stamp_sum[8:7] != '0) ? 7'd127 : stamp_sum[6:0];
    end
  end

  // WORD CHECKS
  // An idle or a head after a head, and a tail after anything else, show as a tail flag that
  // disagrees with the pending head. The type flags are decoded a cycle early to keep this
  // to one LUT level.
  logic format_error, parity_error;

  assign format_error = idle_bad || (is_tail != pending);
  assign parity_error = is_tail && pending && parity_odd;

  // SCRATCH STATE
  // These registers only steer a sweep, a hunt or the error window. An upset in them can cost
  // one extra realign at most, so they are not triplicated. Counters clear synchronously,
  // which keeps the clears on the flip-flops' own set/reset input.
  logic        entry;            // first cycle in a new state
  logic        rewait;           // that entry passes between the hunt and the count wait
  logic [1:0]  step_count, step; // four-cycle pacing of the delay cell controls
  logic [9:0]  words;            // words since the state was entered, saturating
  logic [6:0]  tally;            // clean words, reload moves or words of a tracking phase
  logic        settled;          // registered, words past SETTLE_WORDS
  logic        clean_full, dwell_full, limit_full, moves_done;
  logic [6:0]  run_start, best_start;
  logic [7:0]  run_length, best_length;
  logic        moved;            // the word boundary moved during this dwell
  logic        tap_failed;       // a tap of this sweep failed
  logic        edge_seen;        // a boundary move between two good taps
  logic [6:0]  edge_tap;         // first tap past that move
  logic        edge_near;        // tap 64 lies within 8 taps of it
  logic [6:0]  edge_pick;        // tap 64, or 8 taps from the edge towards tap 64
  logic        low_seen;
  logic        window_open;      // an error window is running
  logic [5:0]  window_age;       // words of the window after its first error
  logic [1:0]  error_count;
  logic        reloaded;         // a reload since the last sweep, for the guard

  // TRACKING SCRATCH
  // These only pace the probes. An upset costs at most one wrong probe or one shift, which
  // stays inside the eye, or a reload through the error window.
  logic [1:0]  track_step;       // move pacing, four cycles per tap
  logic        shift_move;       // registered, the voted tap takes a shift step in this cycle
  logic        track_entry;      // first cycle in a new tracking phase
  logic        contact;          // this excursion saw a word error
  logic        contact_again;    // and at least one more
  logic [2:0]  probe_errors;     // errors of this excursion so far, saturating at PROBE_ERRORS
  logic        suspect;          // the previous excursion on this side saw one too
  logic        confirmed;        // the last contact had two errors, or followed another
  logic        centre_dirty;     // a word error in the current centre dwell
  logic [2:0]  probe_depth;      // Q
  logic [2:0]  probe_turn;       // Q - 1
  logic [4:0]  shift_turn;       // S - 1
  logic        out_last, back_last, shift_last;   // registered compares for the next move
  logic        room_up, room_down, shift_up, shift_down;
  logic        probe_room, shift_room;

  // The tracker runs from the plain lock flag, a cycle behind the state, which keeps the state
  // vote out of its paths. Words are three cycles apart, so nothing is missed.
  logic        locked_q;
  track_t      track;
  logic        track_moving, track_commit, probing, counted_error;
  logic        moving_q, probing_q;   // phase decodes registered from the next phase

  assign track        = track_t'(track_q);
  assign track_moving = locked_q && moving_q;
  assign track_commit = track_moving && track_step == 2'd3;
  assign probe_room   = side_q ? room_up : room_down;
  assign shift_room   = side_q ? shift_down : shift_up;
  assign probing      = locked_q && probing_q;

  // NEXT STATE
  logic        word_error;
  logic        tap_good, tap_done;
  logic        advance;          // try the next of the 12 alignments
  logic        advance_q;        // registered, applied in the cycle after the check
  logic        to_sweep, to_reload;
  logic [7:0]  run_next;
  logic [6:0]  tap_next;         // one tap on, or one tap less for a shift to less delay
  logic [4:0]  offset_next;      // one move more, or one less on the way back

  // Counters are cleared at the end of the first cycle in a state, so their comparisons are
  // held off in that cycle. The compares are registered and lag the counters by a cycle,
  // which words three cycles apart allow.
  assign step       = entry ? 2'd0 : step_count;
  assign word_error = format_error || parity_error;
  assign tap_good   = !entry && clean_full;
  assign tap_done   = tap_good || (!entry && dwell_full);
  assign run_next   = !tap_good ? 8'd0 : moved ? 8'd1 : run_length + 8'd1;

  assign tap_next    = tap_q + ((locked_q && side_q) ? 7'h7f : 7'h01);
  assign offset_next = offset_q + ((track == TR_BACK) ? 5'h1f : 5'h01);

  // The first PROBE_ERRORS errors of an excursion are taken as the contact and left out of the
  // error window. A longer burst is taken as a fault of the link and still counts.
  assign counted_error = (word_error || count_error) && !(probing && probe_errors != 3'(PROBE_ERRORS));

  // The margin of 8 taps is the largest Q + 2. Only edges at taps 57 to 71 are near, and moving
  // those 8 taps towards tap 64 only changes bits 6 to 3.
  assign edge_near = edge_tap[6:3] == 4'b1000 || (edge_tap[6:3] == 4'b0111 && edge_tap[2:0] != '0);
  assign edge_pick = edge_near ? {!edge_tap[6], {3{edge_tap[6]}}, edge_tap[2:0]} : 7'd64;

  always_comb begin
    state_d   = state_q;
    tap_d     = tap_q;
    slip_d    = slip_q;
    phase_d   = phase_q;
    advance   = 1'b0;
    to_sweep  = 1'b0;
    to_reload = 1'b0;

    case (state)
      ST_LOAD: begin
        tap_d = '0;
        if (step == 2'd3) state_d = ST_DWELL;
      end

      ST_DWELL: begin
        if (check_strobe && settled && word_error) advance = 1'b1;
        if (tap_done) state_d = (tap_q == 7'd127) ? ST_PICK : ST_STEP;
      end

      ST_STEP: begin
        if (step == 2'd3) begin
          tap_d   = tap_next;
          state_d = ST_DWELL;
        end
      end

      // Runs under 8 taps restart the sweep. In a sweep without a failing tap only the move of
      // the word boundary shows an edge. Such a lane has margin to spare, so it takes the middle
      // of the delay range, which leaves the tracker the most room, unless that lies within 8
      // taps of the edge.
      ST_PICK: begin
        if (best_length[7:3] == '0) begin
          state_d = ST_LOAD;
        end else begin
          tap_d   = (!tap_failed && edge_seen) ? edge_pick : best_start + 7'(best_length[7:1]);
          state_d = ST_RELOAD;
        end
      end

      ST_RELOAD: begin
        if (step == 2'd3) state_d = ST_MOVE;
      end

      ST_MOVE: begin
        if (step == 2'd1 && moves_done) state_d = ST_HUNT;
      end

      ST_HUNT: begin
        if (check_strobe && settled && word_error) advance = 1'b1;
        if (!entry && clean_full) state_d = ST_COUNT;
        else if (!entry && limit_full) to_sweep = 1'b1;
      end

      // A low-count idle always has an even count, so the high word's count {high, low} + 1
      // only sets bit 0.
      ST_COUNT: begin
        if (check_strobe) begin
          if (word_error) begin
            state_d = ST_HUNT;
          end else if (is_idle && check_word[10] && low_seen) begin
            state_d = ST_LOCKED;
          end
        end
        if (!entry && limit_full) to_sweep = 1'b1;
      end

      ST_LOCKED: begin
        if (check_strobe) begin
          if (counted_error && window_open && error_count == 2'(ERR_LIMIT - 1)) begin
            if (reloaded && words[9:8] == '0) to_sweep = 1'b1;
            else                              to_reload = 1'b1;
          end
        end
      end

      default: to_sweep = 1'b1;
    endcase

    // PHASE TRACKING
    // The cell leaves the voted tap by Q taps on one side, dwells and returns. A word error on
    // the way marks a contact with that edge. A confirmed contact followed by a clean centre
    // dwell shifts the voted tap away from that side, one tap per move. An unconfirmed one
    // probes the same side again. Sides alternate otherwise.
    track_d  = track_q;
    side_d   = side_q;
    offset_d = offset_q;

    if (!locked_q) begin
      track_d  = TR_CENTRE;
      offset_d = '0;
    end else begin
      case (track)
        TR_CENTRE: begin
          if (!track_entry && tally == 7'(CENTRE_WORDS)) begin
            if (confirmed && !centre_dirty && shift_room) track_d = TR_SHIFT;
            else if (probe_room)                           track_d = TR_OUT;
            else                                           side_d  = !side_q;
          end
        end

        TR_OUT: begin
          if (track_commit) begin
            offset_d = offset_next;
            if (contact)       track_d = TR_BACK;
            else if (out_last) track_d = TR_PROBE;
          end
        end

        TR_PROBE: begin
          if (contact || (!track_entry && tally == 7'(PROBE_WORDS))) track_d = TR_BACK;
        end

        TR_BACK: begin
          if (track_commit) begin
            offset_d = offset_next;
            if (back_last) track_d = TR_FLUSH;
          end
        end

        TR_FLUSH: begin
          if (!track_entry && tally == 7'(FLUSH_WORDS)) begin
            track_d = TR_CENTRE;
            if (!contact) side_d = !side_q;
          end
        end

        TR_SHIFT: begin
          if (track_commit) begin
            offset_d = offset_next;
            if (shift_last) begin
              track_d  = TR_CENTRE;
              offset_d = '0;
              side_d   = !side_q;
            end
          end
        end

        default: begin
          track_d  = TR_CENTRE;
          offset_d = '0;
        end
      endcase
    end

    // The shift step of the voted tap is decoded a cycle ahead from the pacing, which keeps the
    // track vote out of the tap's path.
    if (shift_move && locked_q) tap_d = tap_next;

    // Alignments run slip 0 to 3 within each word phase, so all 12 bit offsets are tried. The
    // step is taken a cycle after the check, still two cycles before the next word is taken.
    // The plain lock flag keeps an upset of the registered step away from a locked lane.
    if (advance_q && !locked_q) begin
      slip_d = slip_q + 2'd1;
      if (slip_q == 2'd3) phase_d = (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;
    end

    if (to_reload) state_d = ST_RELOAD;
    if (to_sweep || realign) state_d = ST_LOAD;
  end

  // SCRATCH UPDATE
  logic waiting_q, waiting_d;

  assign waiting_q = state == ST_HUNT || state == ST_COUNT;
  assign waiting_d = state_t'(state_d) == ST_HUNT || state_t'(state_d) == ST_COUNT;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      entry  <= 1'b1;
      rewait <= 1'b0;
    end else begin
      entry  <= state_d != state_q;
      rewait <= waiting_q && waiting_d;
    end

  always_ff @(posedge sclk) begin
    step_count <= step + 2'd1;

    // tap sweep
    // A good tap at which the word boundary moved starts a new run, because the sampling point
    // has crossed a bit edge there even when no tap failed.
    if (state == ST_LOAD) begin
      run_length  <= '0;
      best_length <= '0;
      tap_failed  <= 1'b0;
      edge_seen   <= 1'b0;
    end else if (state == ST_DWELL && tap_done) begin
      run_length <= run_next;
      if (!tap_good) tap_failed <= 1'b1;
      if (tap_good && (run_length == '0 || moved)) run_start <= tap_q;
      if (tap_good && moved && run_length != '0) begin
        edge_seen <= 1'b1;
        edge_tap  <= tap_q;
      end
      // The run never passes the best length without taking it, so equality is enough.
      if (tap_good && (moved ? best_length == '0 : run_length == best_length)) begin
        best_length <= run_next;
        best_start  <= (run_length == '0 || moved) ? tap_q : run_start;
      end
    end

    if (state != ST_DWELL || entry) moved <= 1'b0;
    else if (advance)               moved <= 1'b1;

    // word counters
    // One word count bounds the whole wait for the lock, however often it passes between the
    // hunt and the count wait.
    if (entry && !rewait) words <= '0;
    else if (check_strobe && words != 10'(HUNT_LIMIT)) words <= words + 10'd1;

    if (entry || (locked_q ? track_entry : state != ST_MOVE && check_strobe && word_error))
      tally <= '0;
    else if (state == ST_MOVE ? step == 2'd3
             : check_strobe && (locked_q ? tally != 7'(CENTRE_WORDS) : settled))
      tally <= tally + 7'd1;

    settled    <= (!entry || rewait) && (settled || words == 10'(SETTLE_WORDS));
    clean_full <= !entry && tally == 7'(CLEAN_WORDS);
    dwell_full <= !entry && words == 10'(DWELL_WORDS);
    limit_full <= (!entry || rewait) && words == 10'(HUNT_LIMIT);
    moves_done <= tally == tap_q;

    // head context, cleared whenever the alignment or the tap moves
    advance_q <= advance;

    if (advance_q || (entry && !rewait)) pending <= 1'b0;
    else if (check_strobe) pending <= is_head;

    if (check_strobe && is_head) head <= check_word[9:0];

    // idle pair for the count, the high word held in check_word for the load
    if (state != ST_COUNT) low_seen <= 1'b0;
    else if (check_strobe) low_seen <= is_idle && !check_word[10] && !word_error;

    if (check_strobe && is_idle && !check_word[10]) low_count <= check_word[5:1];

    count_step <= check_strobe && state == ST_LOCKED;
    count_load <= check_strobe && state == ST_COUNT && state_d == ST_LOCKED;

    // error window, open for the first error and the ERR_WINDOW words after it
    if (state != ST_LOCKED) begin
      window_open <= 1'b0;
    end else if (check_strobe) begin
      if (!window_open) begin
        window_open <= counted_error;
        window_age  <= '0;
        error_count <= 2'd1;
      end else begin
        window_age <= window_age + 6'd1;
        if (window_age == 6'(ERR_WINDOW - 1)) window_open <= 1'b0;
        if (counted_error) error_count <= error_count + 2'd1;
      end
    end

    // A second limit within the first 256 locked words after a reload means the reload did
    // not help.
    if (state == ST_LOAD) reloaded <= 1'b0;
    else if (to_reload)   reloaded <= 1'b1;

    // probe pacing and contacts
    track_step  <= track_moving ? track_step + 2'd1 : 2'd0;
    moving_q    <= track_d == TR_OUT || track_d == TR_BACK || track_d == TR_SHIFT;
    probing_q   <= track_d == TR_OUT || track_d == TR_PROBE || track_d == TR_BACK
                || track_d == TR_FLUSH;
    shift_move  <= locked_q && track == TR_SHIFT && track_step == 2'd2;
    track_entry <= track_d != track_q;

    if (!locked_q || track == TR_SHIFT || (track_entry && track == TR_OUT)) begin
      contact       <= 1'b0;
      contact_again <= 1'b0;
      probe_errors  <= '0;
    end else if (probing && check_strobe && (word_error || count_error)) begin
      contact       <= 1'b1;
      contact_again <= contact;
      if (probe_errors != 3'(PROBE_ERRORS)) probe_errors <= probe_errors + 3'd1;
    end

    // A single word error in an excursion can be a fault of the link rather than the edge, so
    // it is confirmed by a second error in the same excursion or by a contact on the next
    // excursion of the same side.
    // Both flags are taken as the centre dwell begins and are settled long before its end.
    if (!locked_q || track == TR_SHIFT) begin
      suspect   <= 1'b0;
      confirmed <= 1'b0;
    end else if (track_entry && track == TR_CENTRE) begin
      suspect   <= contact;
      confirmed <= contact && (contact_again || suspect);
    end else if (track == TR_CENTRE && !probe_room) begin
      suspect   <= 1'b0;
    end

    if (!locked_q || (track_entry && track == TR_CENTRE))
      centre_dirty <= 1'b0;
    else if (track == TR_CENTRE && check_strobe && (word_error || count_error))
      centre_dirty <= 1'b1;

    // Offsets and the tap change at most once per four cycles, so these compares are ready
    // well before the next commit. Q is at most 7, so 127 - Q is {4'hf, ~Q}.
    out_last   <= offset_q == {2'b0, probe_turn};
    back_last  <= offset_q == 5'd1;
    shift_last <= offset_q == shift_turn || (side_q ? tap_q == 7'd1 : tap_q == 7'd126);
    room_up    <= tap_q[6:3] != 4'hf || tap_q[2:0] <= ~probe_depth;
    room_down  <= tap_q[6:3] != 4'h0 || tap_q[2:0] >= probe_depth;
    shift_up   <= tap_q != 7'd127;
    shift_down <= tap_q != 7'd0;
  end

  // PROBE AND SHIFT SIZES
  // A quarter of the eye for the probe and most of the rest for a shift keep both inside the
  // eye that the sweep measured. Q = min(W/4, 6) and S = min(W/2 - Q - 1, 24), both at least 1.
  // The limits are decoded from bits, because Q is at most 6 and S - 1 at most 23.
  logic [5:0] quarter;
  logic [3:0] probe_margin;      // Q + 2
  logic [7:0] shift_raw;         // W/2 - Q - 2, that is S - 1 before the limits

  assign quarter   = best_length[7:2];
  assign shift_raw = {1'b0, best_length[7:1]} - {4'b0, probe_margin};

  always_comb begin
    if (quarter[5:3] != '0 || quarter[2:1] == 2'b11) begin
      probe_depth = 3'd6;
      probe_turn  = 3'd5;
    end else begin
      probe_depth = (quarter[2:0] == '0) ? 3'd1 : quarter[2:0];
      probe_turn  = (quarter[2:0] == '0) ? 3'd0 : quarter[2:0] - 3'd1;
    end
  end

  // Q and S change only with a sweep, so Q + 2 and S - 1 are registered one after the other,
  // which keeps the subtraction out of the move compares.
  always_ff @(posedge sclk) begin
    probe_margin <= {1'b0, probe_depth} + 4'd2;

    if (shift_raw[7] || shift_raw == '0)
      shift_turn <= 5'd0;
    else if (shift_raw[6:5] != '0 || (shift_raw[4] && (shift_raw[3] || shift_raw[2:0] == 3'b111)))
      shift_turn <= 5'd23;
    else
      shift_turn <= shift_raw[4:0];
  end

  // DELAY CELL CONTROL
  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
    end else begin
      delay_loadn <= !(state == ST_LOAD || state == ST_RELOAD);
      delay_move  <= (state == ST_STEP && !step[1]) || (state == ST_MOVE && !moves_done && step[0] != step[1])
                  || (track_moving && track_step[0] != track_step[1]);
      delay_direction <= track_moving && ((track == TR_OUT) != side_q);
    end
  end

  // HITS AND EVENTS
  // The hit leaves unregistered so that it is written into the FIFO in the cycle it completes.
  // A plain copy of the locked state keeps the vote out of that path and is the lock flag that
  // crosses to the processing clock. It lags the state by a cycle, which is safe because words
  // are three cycles apart.
  logic locked_word;

  always_ff @(posedge sclk or posedge rst)
    if (rst) locked_q <= 1'b0;
    else     locked_q <= state == ST_LOCKED;

  assign locked_word = locked_q && check_strobe;
  assign hit_strobe  = locked_word && is_tail && pending && !parity_odd;
  assign hit_packed  = {head[9:5], check_word[5:1], stamp_top, head[4:0], check_word[9:6],
                        hit_offset};

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      evt_type    <= 1'b0;
      evt_parity  <= 1'b0;
      evt_realign <= 1'b0;
    end else begin
      evt_type    <= locked_word && (format_error || count_error) && !(probing && !contact && is_idle && !pending);
      evt_parity  <= locked_word && parity_error;
      evt_realign <= (to_sweep || to_reload || realign) && state != ST_LOAD;
    end
  end

  assign locked = locked_q;
  assign tap    = tap_q;
  assign count_gray = count_q;

endmodule
