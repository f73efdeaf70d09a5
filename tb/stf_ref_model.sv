// =============================================================================
// stf_ref_model.sv  --  slice encoder and fabric reference model
// =============================================================================

`timescale 1ns/1ps

package stf_tb_pkg;

  // ---------------------------------------------------------------------------
  // Constants of the specification
  // ---------------------------------------------------------------------------

  localparam int PORTS            = 4;
  localparam int SLICES           = 8;
  localparam int BEATS            = 32;
  localparam int SLOT_CREDITS     = 64;
  localparam int SLOT_MAX         = 1023;   // saturating 10-bit slot counter
  localparam int INGRESS_CREDITS  = 11;
  localparam int MARKER_SPACING   = 256;
  localparam int TURNAROUND       = 20;     // board turnaround, core cycles
  localparam logic [31:0] BLOCK_ID = 32'h5354_4601;

  localparam logic [7:0] CODE_MARKER = 8'hBC;
  localparam logic [7:0] CODE_IDLE   = 8'h1C;
  localparam logic [7:0] CODE_HEADER = 8'hFB;

  localparam int ENC_RAW      = 0;
  localparam int ENC_SPARSE   = 1;
  localparam int ENC_RUNS     = 2;
  localparam int ENC_RESERVED = 3;

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_TIMEOUT     = 12'h008;
  localparam logic [11:0] REG_BASE        = 12'h00C;
  localparam logic [11:0] REG_PORT_INIT   = 12'h010;
  localparam logic [11:0] REG_PORT_STATE  = 12'h014;
  localparam logic [11:0] REG_LANE_LOCK   = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h020;
  localparam logic [11:0] REG_DISCARD     = 12'h040;
  localparam logic [11:0] REG_WINDOW      = 12'h044;
  localparam logic [11:0] REG_DUPLICATE   = 12'h048;
  localparam logic [11:0] REG_SLICES      = 12'h04C;
  localparam logic [11:0] REG_ROUNDS      = 12'h080;
  localparam logic [11:0] REG_TIMEOUTS    = 12'h084;

  localparam int IRQ_TIMEOUT     = 16;
  localparam int IRQ_INIT_REJECT = 17;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // Own generator, so that +seed=N repeats a run in every simulator.
  int unsigned rng_state = 32'h1234_5678;

  function automatic void rng_seed(int unsigned seed);
    rng_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rnd32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd(int n);
    return int'(rnd32() % n);
  endfunction

  // One call a statement, because the order in which a concatenation's
  // calls are evaluated differs between simulators
  function automatic logic [127:0] rnd128();
    logic [127:0] value;
    for (int k = 3; k >= 0; k--)
      value[32*k +: 32] = rnd32();
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-32 and header layout
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] crc_flit(logic [31:0] crc, logic [127:0] flit);
    logic feedback;
    for (int i = 127; i >= 0; i--) begin
      feedback = crc[31] ^ flit[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc ^= 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [127:0] header_flit(logic [95:0] header);
    logic [127:0] flit;
    for (int lane = 0; lane < 4; lane++)
      flit[32*lane +: 32] = {header[24*lane +: 24], CODE_HEADER};
    return flit;
  endfunction

  function automatic logic [95:0] header_of(logic [127:0] flit);
    logic [95:0] header;
    for (int lane = 0; lane < 4; lane++)
      header[24*lane +: 24] = flit[32*lane+8 +: 24];
    return header;
  endfunction

  // ---------------------------------------------------------------------------
  // Slice
  // ---------------------------------------------------------------------------

  typedef enum int {
    FATE_WRITE,         // written to the bank
    FATE_DISCARD,       // discarded in the partition (CRC or format)
    FATE_WINDOW,        // window error at the top
    FATE_DUPLICATE,     // duplicate error at the top
    FATE_EITHER,        // written or lost, decided by a reset in flight
    FATE_LATE           // written, or a window error when its round times out first
  } fate_t;

  class slice_item;
    int          port;
    int          round;
    int          slice;
    int          encoding;
    int          length;
    int          count;
    logic [511:0] bitmap;
    logic [127:0] flits[$];
    logic [3:0]  flag_flip[int];   // lanes whose control flag is inverted, by flit
    fate_t       fate;
    bit          expected;      // carries the expectation of (round, port, slice)
    bit          sent;
    real         take_time;     // last word taken at the lane pins

    function new(int port, int round, int slice);
      this.port  = port;
      this.round = round & 'hFFFF;
      this.slice = slice;
      this.fate  = FATE_WRITE;
      this.bitmap = '0;
    endfunction

    // header flit from the fields, then the CRC over all flits
    function void seal(int header_round = -1);
      logic [95:0]  header;
      logic [31:0]  crc;
      header = '0;
      header[15:0]  = (header_round < 0) ? round[15:0] : header_round[15:0];
      header[18:16] = slice[2:0];
      header[20:19] = encoding[1:0];
      header[23:21] = length[2:0];
      header[29:24] = count[5:0];
      flits[0] = header_flit(header);
      crc = 32'hFFFF_FFFF;
      foreach (flits[i])
        crc = crc_flit(crc, flits[i]);
      header[63:32] = crc;
      flits[0] = header_flit(header);
    endfunction

    // raw: four payload flits, the bitmap itself
    function void make_raw();
      encoding = ENC_RAW;
      count    = 0;
      length   = 4;
      for (int k = 0; k < 4; k++)
        bitmap[128*k +: 128] = rnd128();
      flits.delete();
      flits.push_back('0);
      for (int k = 0; k < 4; k++)
        flits.push_back(bitmap[128*k +: 128]);
      seal();
    endfunction

    // sparse: 14 nine-bit indices per flit, fill past count is random
    function void make_sparse(int n);
      logic [127:0] flit;
      int           index;
      encoding = ENC_SPARSE;
      count    = n;
      length   = (n + 13) / 14;
      bitmap   = '0;
      flits.delete();
      flits.push_back('0);
      for (int k = 0; k < length; k++) begin
        flit = rnd128();
        flit[127:126] = 2'b00;
        for (int j = 0; j < 14; j++) begin
          if (14*k + j < n) begin
            index = rnd(512);
            flit[9*j +: 9] = index[8:0];
            bitmap[index] = 1'b1;
          end
        end
        flits.push_back(flit);
      end
      seal();
    endfunction

    // run-length: 8 runs of {length - 1, start} per flit
    function void make_runs(int n);
      logic [127:0] flit;
      int           start;
      int           run;
      encoding = ENC_RUNS;
      count    = n;
      length   = (n + 7) / 8;
      bitmap   = '0;
      flits.delete();
      flits.push_back('0);
      for (int k = 0; k < length; k++) begin
        flit = rnd128();
        for (int j = 0; j < 8; j++) begin
          if (8*k + j < n) begin
            start = rnd(512);
            run   = (rnd(4) == 0) ? rnd(128) : rnd(16);
            flit[16*j +: 16] = {run[6:0], start[8:0]};
            for (int b = start; b <= start + run && b < 512; b++)
              bitmap[b] = 1'b1;
          end
        end
        flits.push_back(flit);
      end
      seal();
    endfunction

    // mix 0: raw, 1- and 2-flit sparse; 1: every encoding and size
    function void make_mixed(int mix);
      int pick;
      if (mix == 0) begin
        pick = rnd(3);
        if (pick == 0)
          make_raw();
        else if (pick == 1)
          make_sparse(1 + rnd(14));
        else
          make_sparse(15 + rnd(14));
      end else begin
        pick = rnd(8);
        case (pick)
          0, 1:    make_raw();
          2:       make_sparse(rnd(15));
          3:       make_sparse(15 + rnd(14));
          4:       make_sparse(29 + rnd(28));
          5:       make_sparse(56);
          6:       make_runs(rnd(33));
          default: make_runs(24 + rnd(9));
        endcase
      end
    endfunction

    // corruptions applied after sealing
    function void break_crc();
      int bit_index = rnd(128);
      int flit_index = 0;
      if (flits.size() > 1)
        flit_index = 1 + rnd(flits.size() - 1);
      else
        bit_index = 48 + rnd(16);             // a CRC bit on lane 1
      flits[flit_index][bit_index] = ~flits[flit_index][bit_index];
    endfunction

    // last payload flit lost on the link, so the next header truncates it
    function void lose_last_flit();
      void'(flits.pop_back());
    endfunction

    function void flip_length_bit(int bit_index);
      flits[0][29 + bit_index] ^= 1'b1;       // H[23:21] sit in lane 0 data[31:29]
    endfunction

    // Control flags are not covered by the CRC, so a header that keeps its
    // flag on two lanes must still pass
    function void lose_header_flags(logic [3:0] lanes);
      flag_flip[0] = lanes;
    endfunction

    // raw payload word with the HEADER code and its flag set on one lane
    function void stray_header_flag(int lane);
      int k = rnd(4);
      bitmap[128*k + 32*lane +: 8] = CODE_HEADER;
      flits[k + 1][32*lane +: 8] = CODE_HEADER;
      seal();
      flag_flip[k + 1] = 4'b0001 << lane;
    endfunction

    function logic [3:0] lane_flags(int index);
      logic [3:0] flags = (index == 0) ? 4'hF : 4'h0;
      if (flag_flip.exists(index))
        flags ^= flag_flip[index];
      return flags;
    endfunction

    function logic [127:0] word(int w);
      return bitmap[128*w +: 128];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  typedef enum int {PORT_IDLE, PORT_PENDING, PORT_UP, PORT_DOWN} port_state_t;

  class stf_ref_model;

    // boards
    real          ppm[PORTS];
    int           skew[PORTS][4];
    bit           boards_go;
    slice_item    plan[PORTS][$];
    bit           drop_request[PORTS];
    int           kill_marker[PORTS];             // lane whose next marker is replaced, -1 none
    longint       patch_word[PORTS][4];           // stream word replaced on one lane, -1 none
    logic [7:0]   patch_code[PORTS][4];
    longint       board_position[PORTS];          // next stream word of each board
    bit           flood[PORTS];                   // board sends without credits
    int           pause_words[PORTS][4];          // lane words lost with lane_valid low
    longint       gap_word[PORTS];                // stream word delayed by one empty cycle on all lanes, -1 none
    int           sent_slices[PORTS];             // header flits since the port came up
    int           last_round_started[PORTS];
    bit           any_started[PORTS];
    real          core_period;
    int           turnaround;

    // fabric state as seen from the ports
    int           base;
    int           egress_round;
    port_state_t  state[PORTS];
    int           start_round[PORTS];
    int           credits[PORTS];
    int           slots_left[PORTS];
    bit           base_overridden;                // BASE written during the readout under way

    // expectations
    slice_item    expect_map[int];
    int           count_lo[PORTS][4];             // discard, window, duplicate, slices
    int           count_hi[PORTS][4];
    int           rounds_released;
    int           rounds_timed_out;
    logic [17:0]  irq_expected;
    logic [17:0]  irq_maybe;
    real          round_taken[int];               // last word of the round at the lane pins
    real          round_lane_period[int];

    function new();
      base = 0;
      egress_round = 0;
      rounds_released = 0;
      rounds_timed_out = 0;
      irq_expected = '0;
      irq_maybe = '0;
      for (int p = 0; p < PORTS; p++) begin
        ppm[p] = 0.0;
        kill_marker[p] = -1;
        board_position[p] = 0;
        flood[p] = 1'b0;
        gap_word[p] = -1;
        for (int l = 0; l < 4; l++) begin
          skew[p][l] = 0;
          patch_word[p][l] = -1;
          pause_words[p][l] = 0;
        end
      end
      core_reset();
    endfunction

    static function int key(int round, int port, int slice);
      return ((round & 'hFFFF) << 5) | (port << 3) | slice;
    endfunction

    // state after a core reset: counters, base and ports
    function void core_reset();
      base = 0;
      egress_round = 0;
      expect_map.delete();
      round_taken.delete();
      round_lane_period.delete();
      rounds_released = 0;
      rounds_timed_out = 0;
      irq_expected = '0;
      irq_maybe = '0;
      base_overridden = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        state[p] = PORT_IDLE;
        credits[p] = 0;
        slots_left[p] = SLOT_CREDITS;
        sent_slices[p] = 0;
        for (int c = 0; c < 4; c++) begin
          count_lo[p][c] = 0;
          count_hi[p][c] = 0;
        end
      end
    endfunction

    function void set_base(int value);
      base = value & 'hFFFF;
      egress_round = base;
    endfunction

    // BASE written while a readout is under way: the readout keeps its round
    // number, and its end moves neither base nor any count of timeouts
    function void set_base_in_readout(int value);
      base = value & 'hFFFF;
      base_overridden = 1'b1;
    endfunction

    // PORT_INIT as software issues it; returns 0 when it must be rejected
    function bit port_init(int port, int round, bit release_started = 1'b0);
      if ((((round - base) & 'hFFFF)) >= 32768 || ((round & 'hFFFF) == base && release_started)) begin
        irq_expected[IRQ_INIT_REJECT] = 1'b1;
        return 0;
      end
      start_round[port] = round & 'hFFFF;
      state[port] = PORT_PENDING;
      credits[port] = 0;
      sent_slices[port] = 0;
      slots_left[port] = SLOT_CREDITS;
      if (start_round[port] == base)
        state[port] = PORT_UP;
      return 1;
    endfunction

    // readout completion seen as round_tick
    function void round_tick();
      if (base_overridden)
        return;
      base = (base + 1) & 'hFFFF;
      for (int p = 0; p < PORTS; p++) begin
        if (state[p] == PORT_UP)
          slots_left[p] = (slots_left[p] + 8 > SLOT_MAX) ? SLOT_MAX : slots_left[p] + 8;
        else if (state[p] == PORT_PENDING && start_round[p] == base) begin
          state[p] = PORT_UP;
          credits[p] = 0;
          slots_left[p] = SLOT_CREDITS;
          sent_slices[p] = 0;
        end
      end
    endfunction

    // credits given plus the slots still owed, which saturate at SLOT_MAX
    function int slot_limit(int port);
      return credits[port] + slots_left[port];
    endfunction

    function void credit_given(int port);
      credits[port]++;
      slots_left[port]--;
    endfunction

    function void patch(int port, int lane, longint word, logic [7:0] code);
      patch_word[port][lane] = word;
      patch_code[port][lane] = code;
    endfunction

    function int ingress_limit(int port);
      return INGRESS_CREDITS + sent_slices[port];
    endfunction

    // credits that the rules owe once the port is quiet
    function int credits_owed(int port);
      int slots = slot_limit(port);
      int space = ingress_limit(port);
      return (slots < space) ? slots : space;
    endfunction

    // a slice, planned for sending, with its expected outcome
    function void plan_slice(slice_item item, fate_t fate);
      item.fate = fate;
      plan[item.port].push_back(item);
      if (fate == FATE_WRITE || fate == FATE_EITHER || fate == FATE_LATE) begin
        item.expected = 1'b1;
        expect_map[key(item.round, item.port, item.slice)] = item;
      end
      case (fate)
        FATE_WRITE: begin
          count_lo[item.port][3]++;
          count_hi[item.port][3]++;
        end
        FATE_DISCARD: begin
          count_lo[item.port][0]++;
          count_hi[item.port][0]++;
          irq_expected[4 + item.port] = 1'b1;
        end
        FATE_WINDOW: begin
          count_lo[item.port][1]++;
          count_hi[item.port][1]++;
          irq_expected[8 + item.port] = 1'b1;
        end
        FATE_DUPLICATE: begin
          count_lo[item.port][2]++;
          count_hi[item.port][2]++;
          irq_expected[12 + item.port] = 1'b1;
        end
        FATE_LATE: begin
          count_hi[item.port][1]++;
          count_hi[item.port][3]++;
          irq_maybe[8 + item.port] = 1'b1;
        end
        default: count_hi[item.port][3]++;
      endcase
    endfunction

    // outcome of a late slice once its round has left
    function void late_outcome(slice_item item, bit timed_out);
      if (timed_out) begin
        count_lo[item.port][1]++;
        count_hi[item.port][3]--;
      end else begin
        count_lo[item.port][3]++;
        count_hi[item.port][1]--;
      end
    endfunction

    // a port that goes down: every slice not yet read out may or may not be there
    function void port_lost(int port);
      port_flushed(port);
      if (state[port] == PORT_UP) begin
        state[port] = PORT_DOWN;
        irq_expected[port] = 1'b1;
      end
    endfunction

    // ingress flushed and presence cleared, by a fault or by PORT_INIT
    function void port_flushed(int port);
      foreach (expect_map[k]) begin
        slice_item item = expect_map[k];
        if (item.port == port && item.fate == FATE_WRITE) begin
          item.fate = FATE_EITHER;
          count_lo[port][3]--;
        end
      end
      foreach (plan[port][i]) begin
        slice_item item = plan[port][i];
        if (item.fate == FATE_DISCARD) begin
          count_lo[port][0]--;
        end else if (item.fate == FATE_WINDOW) begin
          count_lo[port][1]--;
        end else if (item.fate == FATE_DUPLICATE) begin
          count_lo[port][2]--;
        end
      end
    endfunction

    // the board drops what it has not sent yet
    function void drop_plan(int port);
      while (plan[port].size() > 0) begin
        slice_item item = plan[port].pop_front();
        if (item.expected && !item.sent)
          expect_map.delete(key(item.round, item.port, item.slice));
        if (!item.sent) begin
          case (item.fate)
            FATE_WRITE:     begin count_lo[port][3]--; count_hi[port][3]--; end
            FATE_EITHER:    count_hi[port][3]--;
            FATE_LATE:      begin count_hi[port][1]--; count_hi[port][3]--; end
            FATE_DISCARD:   count_hi[port][0]--;
            FATE_WINDOW:    count_hi[port][1]--;
            FATE_DUPLICATE: count_hi[port][2]--;
            default: ;
          endcase
        end
      end
    endfunction

    function void slice_sent(slice_item item, real take_time, real lane_period);
      item.sent = 1'b1;
      item.take_time = take_time;
      if (item.expected) begin
        if (!round_taken.exists(item.round) || round_taken[item.round] < take_time) begin
          round_taken[item.round] = take_time;
          round_lane_period[item.round] = lane_period;
        end
      end
    endfunction

    // ownership of one egress quarter; returns an error text or ""
    function string check_quarter(int round, int port, int beat, logic [127:0] data, logic error);
      int        k = key(round, port, beat / 4);
      slice_item item;
      if (!expect_map.exists(k)) begin
        if (error !== 1'b1 || data !== '0)
          return $sformatf("round %04h beat %0d port %0d: slice never written but error=%b data nonzero=%b",
                           round, beat, port, error, data != '0);
        return "";
      end
      item = expect_map[k];
      if (item.fate == FATE_EITHER || item.fate == FATE_LATE) begin
        if (error === 1'b1 && data === '0)
          return "";
        if (error === 1'b0 && data === item.word(beat % 4))
          return "";
        return $sformatf("round %04h beat %0d port %0d: neither the slice nor a missing quarter (error=%b)",
                         round, beat, port, error);
      end
      if (error !== 1'b0)
        return $sformatf("round %04h beat %0d port %0d: slice missing, expected written (taken at the lanes at %0.1f ns)",
                         round, beat, port, item.take_time);
      if (data !== item.word(beat % 4))
        return $sformatf("round %04h beat %0d port %0d: data %h, expected %h",
                         round, beat, port, data, item.word(beat % 4));
      return "";
    endfunction

    function void round_done(int round, bit had_error);
      rounds_released++;
      if (base_overridden) begin
        for (int p = 0; p < PORTS; p++)
          for (int s = 0; s < SLICES; s++)
            expect_map.delete(key(round, p, s));
        egress_round = base;
        base_overridden = 1'b0;
        return;
      end
      if (had_error) begin
        rounds_timed_out++;
        irq_expected[IRQ_TIMEOUT] = 1'b1;
      end
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLICES; s++)
          expect_map.delete(key(round, p, s));
      egress_round = (round + 1) & 'hFFFF;
    endfunction

  endclass

  stf_ref_model model;

endpackage
