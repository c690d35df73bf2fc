module sgu_tb;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_RULES = 8'h04;
  localparam logic [7:0] ADDRESS_POWER = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [31:0] ID_VALUE = 32'h5347_5501;

  localparam int ON = 0;
  localparam int BUSY = 1;
  localparam int FAULT = 2;
  localparam int DROPPED = 3;
  localparam int GOOD = 4;
  localparam int CORE_READY = 5;
  localparam logic [31:0] STATUS_OFF = 32'h0000_0020;
  localparam logic [31:0] STATE_MASK = 32'h0000_0003;

  localparam int LATENCY = 7;
  localparam int CROSSING_ACK_EDGE = 8;
  localparam int DRAIN_TIMEOUT = 1024;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam real REG_PERIOD_NS = 10.0;

  localparam int TIMING_ANY = 0;
  localparam int TIMING_STRICT = 1;
  localparam int TIMING_AFTER_RESET = 2;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_CONFLICT_FREE = 2;
  localparam int TRAFFIC_SINGLE = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] snd_valid = '0;
  logic [7:0] snd_ready;
  logic [2047:0] snd_data = '0;
  logic [319:0] snd_index = '0;
  logic [15:0] snd_rule = '0;
  logic [63:0] rcv_valid;
  logic [7:0] rcv_ready = '1;
  logic [2047:0] rcv_data;
  logic [319:0] rcv_index;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic vreg_en;
  logic vreg_good;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic test_iso = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  logic vreg_hold = 1'b0;
  logic vreg_hold_value = 1'b0;

  sgu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .snd_valid(snd_valid),
    .snd_ready(snd_ready),
    .snd_data(snd_data),
    .snd_index(snd_index),
    .snd_rule(snd_rule),
    .rcv_valid(rcv_valid),
    .rcv_ready(rcv_ready),
    .rcv_data(rcv_data),
    .rcv_index(rcv_index),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .vreg_en(vreg_en),
    .vreg_good(vreg_good),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .test_iso(test_iso),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sgu_regulator regulator (
    .vreg_en(vreg_en),
    .hold(vreg_hold),
    .hold_value(vreg_hold_value),
    .vreg_good(vreg_good)
  );

  // run settings
  real period_ns = 0.909;
  real clk_low_ns;
  real clk_high_ns;
  real reg_phase_ns;
  int seed = 1;
  string test_name = "workload";
  string case_name = "reset";
  string vector_folder = "tests/cases";
  logic [63:0] random_state;
  bit failed = 1'b0;
  bit verbose = 1'b0;
  bit clk_stopped = 1'b0;

  // the loops run to variables so that Verilator keeps them as loops. unrolled and inlined
  // into every caller, they made the bench take about twelve minutes to compile.
  int tile_count = 8;
  int lane_count = 8;

  event clk_sample;
  event reg_sample;

  // checker state
  longint cycle = 0;
  bit checks_on = 1'b0;
  bit reg_checks_on = 1'b0;
  bit expect_off = 1'b0;
  bit loss_allowed = 1'b0;
  int good_high_edges = 0;
  int good_low_edges = 0;
  bit outputs_open_previous = 1'b0;
  logic vreg_en_previous = 1'b0;
  int vreg_en_rises = 0;
  int vreg_en_falls = 0;
  real vreg_en_rise_ns = 0.0;
  real vreg_en_fall_ns = 0.0;
  real resend_latency_ns = 0.0;

  // scoreboard
  logic [38:0] expected [8][8][8][$];
  longint accept_cycle [8][8][8][$];
  int outstanding = 0;
  logic [31:0] tile_rules = '0;
  logic [31:0] previous_rules = '0;
  longint delivered_words [8];
  int latency_max = 0;
  bit latency_exact = 1'b0;
  bit watch_ready = 1'b0;
  bit ready_fell = 1'b0;
  logic [7:0] ready_before_drive = '0;
  logic reset_before_drive = 1'b0;

  // sources and sinks
  int traffic_kind [8];
  int inject_percent [8];
  int ready_percent [8];
  int budget [8];
  int lane_percent = 100;
  logic [3:0] rule_choice = 4'b0001;
  bit telling = 1'b0;
  logic [7:0] beat_valid [8];
  logic [255:0] beat_data [8];
  logic [39:0] beat_index [8];
  logic [1:0] beat_rule [8];
  bit beat_taken [8];
  longint formed_words [8];
  logic [25:0] sequence_number [8][8];

  logic [7:0] stalled_valid [8];
  logic [255:0] stalled_data [8];
  logic [39:0] stalled_index [8];
  bit stalled [8];

  // vector player
  bit vector_mode = 1'b0;
  int vector_file = 0;
  string vector_name;
  int vector_line = 0;
  int vector_cycles = 0;
  bit vector_paused = 1'b0;
  bit vector_done = 1'b0;
  bit vector_compare = 1'b0;
  bit vector_idle = 1'b0;
  logic [31:0] vector_rules;
  logic [3:0] expect_snd_ready;
  logic [7:0] expect_rcv_valid;
  logic [39:0] expect_rcv_index;
  logic [255:0] expect_rcv_data;

  // register port
  int reg_requests = 0;
  real request_ns = 0.0;
  int crossing_writes = 0;
  logic reg_ack_previous = 1'b0;
  logic [31:0] status_union = '0;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [2:0] lane_of(logic [31:0] rules, logic [1:0] select, logic [4:0] index);
    logic [7:0] rule;
    logic [2:0] row;
    rule = rules[8 * select +: 8];
    row = 3'(index >> rule[1:0]);
    return 3'(rule[4:2] * row + rule[7:5]);
  endfunction

  // rule byte {offset, stride, shift}
  function automatic logic [7:0] random_rule(bit odd_stride, bit low_shift);
    logic [1:0] shift;
    logic [2:0] stride;
    logic [2:0] offset;
    shift = low_shift ? 2'(random_below(3)) : 2'(random32());
    stride = 3'(random32());
    if (odd_stride) stride[0] = 1'b1;
    offset = 3'(random32());
    return {offset, stride, shift};
  endfunction

  function automatic logic [31:0] uniform_rules();
    return {random_rule(1, 1), random_rule(1, 1), random_rule(1, 1), random_rule(1, 1)};
  endfunction

  function automatic logic [31:0] any_rules();
    return {random_rule(0, 0), random_rule(0, 0), random_rule(0, 0), random_rule(0, 0)};
  endfunction

  function automatic bit tells(logic [31:0] rules, logic [31:0] old, logic [1:0] select, logic [4:0] index);
    logic [2:0] lane;
    lane = lane_of(rules, select, index);
    return lane != lane_of(old, select, index) && lane != 3'd0;
  endfunction

  // every select keeps at least 8 indices whose lane differs from the old rules' and the reset rules'
  function automatic logic [31:0] rules_unlike(logic [31:0] old);
    logic [31:0] rules;
    int count;
    bit usable;
    do begin
      rules = any_rules();
      usable = 1'b1;
      for (int select = 0; select < 4; select++) begin
        count = 0;
        for (int index = 0; index < 32; index++)
          if (tells(rules, old, 2'(select), 5'(index))) count++;
        if (count < 8) usable = 1'b0;
      end
    end while (!usable);
    return rules;
  endfunction

  function void fail(input string message);
    if (!failed) $display("BENCH FAIL test=%s case=\"%s\" time=%0.3f ns cycle=%0d: %s", test_name, case_name, $realtime, cycle, message);
    failed = 1'b1;
    $finish;
  endfunction

  function void start_case(input string name);
    case_name = name;
    $display("CASE %s (%0.1f ns)", name, $realtime);
  endfunction

  function bit near_clk_edge();
    real position;
    position = $realtime - clk_low_ns;
    position = position - period_ns * $floor(position / period_ns);
    return position > period_ns - 0.12 || position < 0.05;
  endfunction

  function bit near_reg_edge();
    real position;
    position = $realtime - reg_phase_ns;
    position = position - REG_PERIOD_NS * $floor(position / REG_PERIOD_NS);
    return position > REG_PERIOD_NS - 0.4 || position < 0.1;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vector_folder));
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0001_0000_01B3);
    void'(random32());
    clk_low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    reg_phase_ns = 3.217 + 0.731 * (seed % 7);
    fork
      forever begin
        #(clk_low_ns - 0.05);
        ->clk_sample;
        #0.05;
        if (!clk_stopped) clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        #(reg_phase_ns - 0.2);
        forever begin
          ->reg_sample;
          #0.2;
          reg_clk = 1'b1;
          #(REG_PERIOD_NS / 2.0);
          reg_clk = 1'b0;
          #(REG_PERIOD_NS / 2.0 - 0.2);
        end
      end
    join_none
  end

  initial begin
    #200_000;
    fail("watchdog: the run did not finish within 200 us");
  end

  // cluster side, sampled 0.05 ns before each edge and driven 0.1 ns after it
  initial begin
    for (int tile = 0; tile < tile_count; tile++) begin
      traffic_kind[tile] = TRAFFIC_NONE;
      inject_percent[tile] = 100;
      ready_percent[tile] = 100;
      budget[tile] = -1;
      beat_valid[tile] = '0;
      beat_taken[tile] = 1'b0;
      stalled[tile] = 1'b0;
      delivered_words[tile] = 0;
      formed_words[tile] = 0;
      for (int lane = 0; lane < lane_count; lane++) sequence_number[tile][lane] = '0;
    end
    forever begin
      @(clk_sample);
      sample_cycle();
      @(posedge clk);
      #0.05;
      // snd_ready before the inputs change, to catch a path from snd_valid
      ready_before_drive = snd_ready;
      reset_before_drive = rst_n;
      #0.05;
      drive_cycle();
    end
  end

  function void forget_words();
    for (int tile = 0; tile < tile_count; tile++)
      for (int source = 0; source < lane_count; source++)
        for (int destination = 0; destination < lane_count; destination++) begin
          expected[tile][source][destination].delete();
          accept_cycle[tile][source][destination].delete();
        end
    outstanding = 0;
  endfunction

  function bit pending_beats();
    for (int tile = 0; tile < tile_count; tile++)
      if (beat_valid[tile] != '0 && !beat_taken[tile]) return 1'b1;
    return 1'b0;
  endfunction

  // a word on the wrong lane is usually one decoded by rules that the tile should no longer hold
  function string stale_note(logic [1:0] select, logic [4:0] index, int lane);
    if (previous_rules != tile_rules && lane_of(previous_rules, select, index) == 3'(lane))
      return $sformatf(", the lane that the previous rules %h give", previous_rules);
    if (tile_rules != '0 && lane == 0) return ", the lane that the reset rules 0 give";
    return "";
  endfunction

  function string explain(int tile, int source, int lane, logic [31:0] word, logic [4:0] index);
    logic [1:0] select;
    for (int destination = 0; destination < lane_count; destination++)
      for (int position = 0; position < expected[tile][source][destination].size(); position++)
        if (expected[tile][source][destination][position][31:0] == word) begin
          select = expected[tile][source][destination][position][38:37];
          if (destination != lane)
            return $sformatf("tile %0d: word %h (index %0d, rule %0d, send lane %0d) arrived on lane %0d, the acknowledged rules %h give lane %0d%s",
                             tile, word, index, select, source, lane, tile_rules, destination, stale_note(select, index, lane));
          return $sformatf("tile %0d lane %0d: word %h overtook %0d older words from send lane %0d (next expected %h)",
                           tile, lane, word, position, source, expected[tile][source][destination][0][31:0]);
        end
    return $sformatf("tile %0d lane %0d: word %h index %0d from send lane %0d is not outstanding (duplicate, stale or corrupt)",
                     tile, lane, word, index, source);
  endfunction

  function void receive_word(int tile, int lane);
    int position;
    int source;
    logic [31:0] word;
    logic [4:0] index;
    logic [38:0] front;
    longint latency;
    position = 8 * tile + lane;
    word = rcv_data[32 * position +: 32];
    index = rcv_index[5 * position +: 5];
    source = int'(word[28:26]);
    if (word[31:29] != 3'(tile))
      fail($sformatf("tile %0d lane %0d delivered word %h, which was not sent to this tile", tile, lane, word));
    if (expected[tile][source][lane].size() == 0) begin
      fail(explain(tile, source, lane, word, index));
      return;
    end
    front = expected[tile][source][lane][0];
    if (front[31:0] != word) begin
      fail(explain(tile, source, lane, word, index));
      return;
    end
    if (front[36:32] != index)
      fail($sformatf("tile %0d lane %0d: word %h carries index %0d, sent with %0d", tile, lane, word, index, front[36:32]));
    void'(expected[tile][source][lane].pop_front());
    latency = cycle - accept_cycle[tile][source][lane].pop_front();
    outstanding--;
    delivered_words[tile]++;
    if (latency > latency_max) latency_max = int'(latency);
    if (latency_exact && latency != LATENCY)
      fail($sformatf("tile %0d: word %h from lane %0d to lane %0d took %0d cycles without contention, expected %0d",
                     tile, word, source, lane, latency, LATENCY));
  endfunction

  function void score_tile(int tile);
    logic [7:0] valid;
    int position;
    logic [31:0] word;
    logic [4:0] index;
    logic [2:0] destination;
    valid = snd_valid[8 * tile +: 8];
    if (snd_ready[tile] && valid != '0) begin
      for (int lane = 0; lane < lane_count; lane++)
        if (valid[lane]) begin
          position = 8 * tile + lane;
          word = snd_data[32 * position +: 32];
          index = snd_index[5 * position +: 5];
          destination = lane_of(tile_rules, snd_rule[2 * tile +: 2], index);
          expected[tile][lane][destination].push_back({snd_rule[2 * tile +: 2], index, word});
          accept_cycle[tile][lane][destination].push_back(cycle);
          outstanding++;
        end
      beat_taken[tile] = 1'b1;
    end
    valid = rcv_valid[8 * tile +: 8];
    if (rcv_ready[tile] && valid != '0)
      for (int lane = 0; lane < lane_count; lane++)
        if (valid[lane]) receive_word(tile, lane);
  endfunction

  function void check_hold(int tile);
    logic [7:0] valid;
    valid = rcv_valid[8 * tile +: 8];
    if (stalled[tile] && valid != '0) begin
      if (valid != stalled_valid[tile])
        fail($sformatf("tile %0d: rcv_valid changed from %h to %h while rcv_ready was low", tile, stalled_valid[tile], valid));
      for (int lane = 0; lane < lane_count; lane++)
        if (valid[lane] && (rcv_data[256 * tile + 32 * lane +: 32] != stalled_data[tile][32 * lane +: 32] ||
                            rcv_index[40 * tile + 5 * lane +: 5] != stalled_index[tile][5 * lane +: 5]))
          fail($sformatf("tile %0d lane %0d: receive word changed while rcv_ready was low", tile, lane));
    end
    stalled[tile] = valid != '0 && !rcv_ready[tile];
    stalled_valid[tile] = valid;
    stalled_data[tile] = rcv_data[256 * tile +: 256];
    stalled_index[tile] = rcv_index[40 * tile +: 40];
  endfunction

  function logic [255:0] tile_mark(int tile);
    logic [255:0] mark;
    mark = '0;
    for (int lane = 0; lane < lane_count; lane++) mark[32 * lane + 24 +: 8] = 8'(tile);
    return mark;
  endfunction

  function void compare_vectors();
    logic [7:0] valid;
    logic [255:0] data;
    if (vector_idle && rcv_valid != '0)
      fail($sformatf("%s.vec line %0d: rcv_valid %h while the tiles should be idle at a rules line", vector_name, vector_line, rcv_valid));
    if (!vector_compare) return;
    for (int tile = 0; tile < tile_count; tile++) begin
      valid = rcv_valid[8 * tile +: 8];
      data = expect_rcv_data ^ tile_mark(tile);
      if (snd_ready[tile] != expect_snd_ready[0])
        fail($sformatf("%s.vec line %0d: tile %0d snd_ready %b, expected %b", vector_name, vector_line, tile, snd_ready[tile], expect_snd_ready[0]));
      if (valid != expect_rcv_valid)
        fail($sformatf("%s.vec line %0d: tile %0d rcv_valid %h, expected %h", vector_name, vector_line, tile, valid, expect_rcv_valid));
      for (int lane = 0; lane < lane_count; lane++)
        if (valid[lane]) begin
          if (rcv_index[40 * tile + 5 * lane +: 5] != expect_rcv_index[5 * lane +: 5])
            fail($sformatf("%s.vec line %0d: tile %0d lane %0d rcv_index %h, expected %h", vector_name, vector_line, tile, lane,
                           rcv_index[40 * tile + 5 * lane +: 5], expect_rcv_index[5 * lane +: 5]));
          if (rcv_data[256 * tile + 32 * lane +: 32] != data[32 * lane +: 32])
            fail($sformatf("%s.vec line %0d: tile %0d lane %0d rcv_data %h, expected %h", vector_name, vector_line, tile, lane,
                           rcv_data[256 * tile + 32 * lane +: 32], data[32 * lane +: 32]));
        end
    end
  endfunction

  function void sample_cycle();
    bit outputs_open;
    cycle++;
    if (vreg_good === 1'b1) begin
      good_high_edges++;
      good_low_edges = 0;
    end else begin
      good_low_edges++;
      good_high_edges = 0;
    end
    if (!checks_on) begin
      vreg_en_previous = vreg_en;
      return;
    end

    // unknowns and clamps
    if ($isunknown({snd_ready, rcv_valid, vreg_en}))
      fail($sformatf("unknown value on snd_ready %b, rcv_valid %b or vreg_en %b", snd_ready, rcv_valid, vreg_en));
    for (int lane = 0; lane < 8 * tile_count; lane++)
      if (rcv_valid[lane] && $isunknown({rcv_data[32 * lane +: 32], rcv_index[5 * lane +: 5]}))
        fail($sformatf("unknown word or index on valid receive lane %0d", lane));
    if (rst_n === 1'b1 && reset_before_drive === 1'b1 && snd_ready !== ready_before_drive)
      fail($sformatf("snd_ready changed from %h to %h within a cycle, after the send inputs changed", ready_before_drive, snd_ready));
    if (rst_n !== 1'b1) forget_words();
    outputs_open = snd_ready != '0 || rcv_valid != '0;
    if (outputs_open) begin
      if (rst_n !== 1'b1)
        fail($sformatf("snd_ready %h, rcv_valid %h in a cycle with rst_n asserted", snd_ready, rcv_valid));
      if (vreg_en !== 1'b1)
        fail($sformatf("snd_ready %h, rcv_valid %h while vreg_en is low", snd_ready, rcv_valid));
      if (expect_off)
        fail($sformatf("snd_ready %h, rcv_valid %h while the tiles are off", snd_ready, rcv_valid));
      if (good_low_edges >= 5)
        fail($sformatf("clamps still open %0d cycles after vreg_good fell", good_low_edges));
      if (!outputs_open_previous && good_high_edges < 16)
        fail($sformatf("clamps opened after vreg_good was high for only %0d cycles", good_high_edges));
    end
    outputs_open_previous = outputs_open;

    // regulator handshake, which test mode hands to test_iso
    if (test_mode) begin
      vreg_en_previous = vreg_en;
    end
    if (vreg_en === 1'b1 && vreg_en_previous !== 1'b1) begin
      vreg_en_rises++;
      if (good_low_edges < 2) fail("vreg_en rose while vreg_good was still high");
    end
    if (vreg_en !== 1'b1 && vreg_en_previous === 1'b1) begin
      vreg_en_falls++;
      if (outstanding != 0 && !loss_allowed)
        fail($sformatf("vreg_en fell with %0d accepted words neither delivered nor dropped", outstanding));
    end
    vreg_en_previous = vreg_en;

    if (watch_ready && snd_ready != 8'hFF) ready_fell = 1'b1;

    if (vector_mode) compare_vectors();
    else
      for (int tile = 0; tile < tile_count; tile++) score_tile(tile);
    for (int tile = 0; tile < tile_count; tile++) check_hold(tile);
  endfunction

  function void form_beat(int tile);
    logic [7:0] valid;
    logic [1:0] select;
    logic [1:0] shift;
    logic [4:0] index;
    int attempts;
    for (int lane = 0; lane < lane_count; lane++) begin
      beat_data[tile][32 * lane +: 32] = random32();
      beat_index[tile][5 * lane +: 5] = 5'(random32());
    end
    do select = 2'(random32()); while (!rule_choice[select]);
    beat_rule[tile] = select;
    beat_valid[tile] = '0;
    if (traffic_kind[tile] == TRAFFIC_NONE || budget[tile] == 0 || !chance(inject_percent[tile])) return;
    valid = '0;
    case (traffic_kind[tile])
      TRAFFIC_RANDOM: begin
        for (int lane = 0; lane < lane_count; lane++) valid[lane] = chance(lane_percent);
        if (valid == '0) valid[random_below(8)] = 1'b1;
      end
      TRAFFIC_CONFLICT_FREE: valid = 8'hFF;
      default: valid[random_below(8)] = 1'b1;
    endcase
    shift = tile_rules[8 * select +: 2];
    for (int lane = 0; lane < lane_count; lane++)
      if (valid[lane]) begin
        beat_data[tile][32 * lane +: 32] = {3'(tile), 3'(lane), sequence_number[tile][lane]};
        sequence_number[tile][lane] = sequence_number[tile][lane] + 1'b1;
        if (traffic_kind[tile] == TRAFFIC_CONFLICT_FREE) begin
          index = 5'(random32());
          index = (index & ~(5'd7 << shift)) | 5'(lane << shift);
          beat_index[tile][5 * lane +: 5] = index;
        end else if (telling) begin
          attempts = 0;
          do begin
            index = 5'(random32());
            attempts++;
          end while (!tells(tile_rules, previous_rules, select, index) && attempts < 1000);
          if (attempts == 1000) fail($sformatf("bench: no index tells rules %h from %h", tile_rules, previous_rules));
          beat_index[tile][5 * lane +: 5] = index;
        end
      end
    if (budget[tile] > 0) budget[tile]--;
    beat_valid[tile] = valid;
    formed_words[tile] += $countones(valid);
  endfunction

  function void vector_step();
    string line;
    int count;
    logic [3:0] ready_field;
    logic [3:0] rule_field;
    logic [7:0] valid_field;
    logic [39:0] index_field;
    logic [255:0] data_field;
    vector_compare = 1'b0;
    vector_idle = 1'b1;
    snd_valid = '0;
    rcv_ready = '1;
    if (vector_paused || vector_done) return;
    forever begin
      if ($fgets(line, vector_file) == 0) begin
        fail($sformatf("%s.vec ends without an E line", vector_name));
        return;
      end
      vector_line++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if (line[0] == "R") begin
        if ($sscanf(line, "R %h", vector_rules) != 1) fail($sformatf("%s.vec line %0d: bad R line", vector_name, vector_line));
        vector_paused = 1'b1;
        return;
      end
      if (line[0] == "E") begin
        vector_done = 1'b1;
        return;
      end
      if (line[0] != "C") begin
        fail($sformatf("%s.vec line %0d: unknown record", vector_name, vector_line));
        return;
      end
      count = $sscanf(line, "C %h %h %h %h %h %h %h %h %h", ready_field, rule_field, valid_field, index_field, data_field,
                      expect_snd_ready, expect_rcv_valid, expect_rcv_index, expect_rcv_data);
      if (count != 9) begin
        fail($sformatf("%s.vec line %0d: %0d of 9 fields read", vector_name, vector_line, count));
        return;
      end
      for (int tile = 0; tile < tile_count; tile++) begin
        rcv_ready[tile] = ready_field[0];
        snd_rule[2 * tile +: 2] = rule_field[1:0];
        snd_valid[8 * tile +: 8] = valid_field;
        snd_index[40 * tile +: 40] = index_field;
        snd_data[256 * tile +: 256] = data_field ^ tile_mark(tile);
      end
      vector_cycles++;
      vector_compare = 1'b1;
      vector_idle = 1'b0;
      return;
    end
  endfunction

  function void drive_cycle();
    if (vector_mode) begin
      vector_step();
      return;
    end
    for (int tile = 0; tile < tile_count; tile++) begin
      if (beat_taken[tile]) begin
        beat_valid[tile] = '0;
        beat_taken[tile] = 1'b0;
      end
      if (beat_valid[tile] == '0) form_beat(tile);
      snd_valid[8 * tile +: 8] = beat_valid[tile];
      snd_data[256 * tile +: 256] = beat_data[tile];
      snd_index[40 * tile +: 40] = beat_index[tile];
      snd_rule[2 * tile +: 2] = beat_rule[tile];
      if (ready_percent[tile] >= 100) rcv_ready[tile] = 1'b1;
      else if (ready_percent[tile] <= 0) rcv_ready[tile] = 1'b0;
      else rcv_ready[tile] = chance(ready_percent[tile]);
    end
  endfunction

  always @(vreg_en or vreg_good)
    if (verbose) $display("%0.1f ns: vreg_en %b vreg_good %b", $realtime, vreg_en, vreg_good);

  always @(posedge vreg_en) vreg_en_rise_ns = $realtime;
  always @(negedge vreg_en) vreg_en_fall_ns = $realtime;

  // register port monitor
  initial forever begin
    @(reg_sample);
    if (reg_checks_on) begin
      if ($isunknown({reg_ack, reg_rdata, vreg_en}))
        fail($sformatf("unknown value on reg_ack %b, reg_rdata %h or vreg_en %b", reg_ack, reg_rdata, vreg_en));
      if (reg_rst_n !== 1'b1 && reg_ack !== 1'b0) fail("reg_ack high in a cycle with reg_rst_n asserted");
      if (reg_ack && !reg_req) fail("reg_ack without a request");
      if (reg_ack && reg_ack_previous) fail("reg_ack high for two cycles");
      if (!reg_ack && reg_rdata != '0) fail($sformatf("reg_rdata %h outside an acknowledge", reg_rdata));
      if (reg_ack && reg_we && reg_rdata != '0) fail($sformatf("reg_rdata %h in a write acknowledge", reg_rdata));
    end
    reg_ack_previous = reg_ack;
  end

  // edges count from the request, so a plain access is acknowledged at edge 3 and a crossing write at edge 8
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit acknowledged,
                            input int timing = TIMING_STRICT, input bit chain = 1'b0);
    int edges;
    bit crossing;
    acknowledged = 1'b0;
    data = '0;
    crossing = write && (address[7:2] == 6'd1 || address[7:2] == 6'd2);
    @(negedge reg_clk);
    if (reg_rst_n !== 1'b1) return;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
    reg_requests++;
    request_ns = $realtime;
    edges = 0;
    while (!acknowledged) begin
      @(reg_sample);
      edges++;
      if (reg_rst_n !== 1'b1) return;
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        data = reg_rdata;
      end else if (edges > 2000) begin
        fail($sformatf("%s of address %h not acknowledged after %0d reg_clk cycles", write ? "write" : "read", address, edges));
        return;
      end
    end
    if (timing == TIMING_STRICT && !crossing && edges != 3)
      fail($sformatf("%s of address %h acknowledged at reg_clk edge %0d after the request, expected edge 3 (second cycle after it is seen)",
                     write ? "write" : "read", address, edges));
    if (timing == TIMING_STRICT && crossing && edges != CROSSING_ACK_EDGE)
      fail($sformatf("crossing write of address %h acknowledged at reg_clk edge %0d after the request, expected edge %0d (n + 7)",
                     address, edges, CROSSING_ACK_EDGE));
    if (timing == TIMING_AFTER_RESET && !crossing && (edges < 3 || edges > 5))
      fail($sformatf("first %s after reg_rst_n acknowledged at reg_clk edge %0d, expected 3 to 5", write ? "write" : "read", edges));
    if (crossing) crossing_writes++;
    if (verbose)
      $display("%0.1f ns: %s %h data %h, acknowledged at edge %0d", $realtime, write ? "write" : "read", address, write ? value : data, edges);
    if (!chain) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = 8'(random32());
      reg_wdata = random32();
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value, input int timing = TIMING_STRICT);
    logic [31:0] data;
    bit acknowledged;
    reg_access(1'b1, address, value, data, acknowledged, timing);
    if (!acknowledged) fail($sformatf("write of %h to address %h was not acknowledged", value, address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data, input int timing = TIMING_STRICT);
    bit acknowledged;
    reg_access(1'b0, address, '0, data, acknowledged, timing);
    if (!acknowledged) fail($sformatf("read of address %h was not acknowledged", address));
    if (address[7:2] == 6'd3) status_union = status_union | data;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input int timing = TIMING_STRICT);
    logic [31:0] data;
    reg_read(address, data, timing);
    if (data !== value) fail($sformatf("address %h read %h, expected %h", address, data, value));
  endtask

  // STATUS bits cross one by one, so a state counts only when two reads in a row agree
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_ns, input string what);
    logic [31:0] status;
    int agreed;
    real start;
    agreed = 0;
    start = $realtime;
    while (agreed < 2) begin
      reg_read(ADDRESS_STATUS, status);
      if ((status & mask) == value) agreed++;
      else agreed = 0;
      if ($realtime - start > limit_ns) fail($sformatf("%s: STATUS still %h after %0.0f ns", what, status, limit_ns));
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_vreg_en(input logic level, input int limit_cycles, input string what);
    int count;
    count = 0;
    while (vreg_en !== level) begin
      @(posedge clk);
      count++;
      if (count > limit_cycles) fail($sformatf("%s: vreg_en not %b after %0d cycles", what, level, limit_cycles));
    end
  endtask

  task automatic power_on(input int timing = TIMING_STRICT);
    logic [31:0] status;
    expect_off = 1'b0;
    reg_write(ADDRESS_POWER, 32'd1, timing);
    wait_status(STATE_MASK, 32'd1, 5000.0, "power-up");
    reg_read(ADDRESS_STATUS, status);
    if (status[FAULT] || status[DROPPED] || !status[GOOD] || !status[CORE_READY])
      fail($sformatf("STATUS %h after power-up, expected fault and dropped clear, good and core_ready set", status));
  endtask

  // every accepted word is delivered by now unless 'dropped' is set
  task automatic settle_off(input bit allow_drop);
    logic [31:0] status;
    wait_status(STATE_MASK, 32'd0, 5000.0, "power-down");
    if (vreg_en !== 1'b0) fail("STATUS reports the tiles off while vreg_en is high");
    reg_read(ADDRESS_STATUS, status);
    if (status[DROPPED] && !allow_drop)
      fail($sformatf("'dropped' set by a power-down that could drain (%0d words outstanding)", outstanding));
    if (!status[DROPPED] && outstanding != 0)
      fail($sformatf("%0d accepted words neither delivered nor counted by 'dropped'", outstanding));
    if (status[FAULT]) fail($sformatf("'fault' set by a power-down with vreg_good steady (STATUS %h)", status));
    forget_words();
    expect_off = 1'b1;
  endtask

  task automatic power_off(input bit allow_drop = 1'b0, input int timing = TIMING_STRICT);
    reg_write(ADDRESS_POWER, 32'd0, timing);
    settle_off(allow_drop);
  endtask

  function void take_rules(logic [31:0] rules);
    if (rules != tile_rules) previous_rules = tile_rules;
    tile_rules = rules;
  endfunction

  // The rules are at the tile pins once the write is acknowledged, so traffic may resume in the
  // next clk cycle. The request is dropped in the background unless a new one has replaced it.
  task automatic set_rules(input logic [31:0] rules, input int timing = TIMING_STRICT);
    logic [31:0] data;
    bit acknowledged;
    int request;
    if (!expect_off && (pending_beats() || outstanding != 0)) fail("bench: rules written under traffic");
    reg_access(1'b1, ADDRESS_RULES, rules, data, acknowledged, timing, 1'b1);
    if (!acknowledged) fail($sformatf("RULES write of %h was not acknowledged", rules));
    take_rules(rules);
    request = reg_requests;
    fork
      begin
        @(negedge reg_clk);
        if (reg_requests == request) begin
          reg_req = 1'b0;
          reg_we = 1'b0;
        end
      end
    join_none
  endtask

  function void traffic(int kind, int inject, int ready);
    for (int tile = 0; tile < tile_count; tile++) begin
      traffic_kind[tile] = kind;
      inject_percent[tile] = inject;
      ready_percent[tile] = ready;
      budget[tile] = -1;
    end
  endfunction

  function void set_ready(int ready);
    for (int tile = 0; tile < tile_count; tile++) ready_percent[tile] = ready;
  endfunction

  function bit budget_left();
    for (int tile = 0; tile < tile_count; tile++)
      if (traffic_kind[tile] != TRAFFIC_NONE && budget[tile] > 0) return 1'b1;
    return 1'b0;
  endfunction

  // unlimited sources stop here, counted ones run out first
  task automatic wait_quiet(input int limit_cycles, input string what);
    int count;
    for (int tile = 0; tile < tile_count; tile++)
      if (budget[tile] < 0) traffic_kind[tile] = TRAFFIC_NONE;
    count = 0;
    while (outstanding != 0 || pending_beats() || budget_left()) begin
      @(posedge clk);
      count++;
      if (count > limit_cycles)
        fail($sformatf("%s: %0d words outstanding and beats pending %b after %0d cycles", what, outstanding, pending_beats(), limit_cycles));
    end
    clk_cycles(12);
    if (outstanding != 0) fail($sformatf("%s: %0d words outstanding", what, outstanding));
  endtask

  function void check_all_known();
    if ($isunknown({snd_ready, rcv_valid, rcv_data, rcv_index, reg_ack, reg_rdata, vreg_en, scan_out}))
      fail("unknown value on an output");
  endfunction

  // resets, asserted clear of the sampling points
  function real clk_phase();
    return 0.15 + (period_ns - 0.35) * random_below(1000) / 1000.0;
  endfunction

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(clk_phase());
    rst_n = 1'b0;
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_now(input int cycles);
    while (near_reg_edge()) #0.1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    #(cycles * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int cycles);
    @(posedge reg_clk);
    #(0.5 + 8.5 * random_below(1000) / 1000.0);
    reg_reset_now(cycles);
  endtask

  task automatic both_resets_now();
    @(posedge clk);
    #(clk_phase());
    while (near_reg_edge()) begin
      @(posedge clk);
      #(clk_phase());
    end
    fork
      begin
        rst_n = 1'b0;
        #(CORE_RESET_CYCLES * period_ns);
        rst_n = 1'b1;
      end
      reg_reset_now(REG_RESET_CYCLES);
    join
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clk_cycles(20);
    repeat (5) @(posedge reg_clk);
    #3.3 reg_rst_n = 1'b1;
    @(posedge clk);
    #(clk_phase());
    rst_n = 1'b1;
    checks_on = 1'b1;
    reg_checks_on = 1'b1;
    expect_off = 1'b1;
    repeat (3) @(posedge reg_clk);
    wait_status(32'h0000_003F, STATUS_OFF, 2000.0, "core_ready after reset");
    crossing_writes = 0;
  endtask

  task automatic finish_test();
    if (outstanding != 0) fail($sformatf("%0d words never delivered", outstanding));
    check_all_known();
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  task automatic play_vectors(input string name);
    string path;
    path = {vector_folder, "/", name, ".vec"};
    vector_file = $fopen(path, "r");
    if (vector_file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    vector_name = name;
    vector_line = 0;
    vector_cycles = 0;
    vector_paused = 1'b0;
    vector_done = 1'b0;
    @(posedge clk);
    vector_mode = 1'b1;
    forever begin
      wait (vector_paused || vector_done);
      if (vector_done) break;
      set_rules(vector_rules);
      vector_paused = 1'b0;
    end
    @(posedge clk);
    vector_mode = 1'b0;
    $fclose(vector_file);
    if (vector_cycles == 0) fail($sformatf("%s holds no cycles", path));
    $display("vectors %s: %0d cycles compared", name, vector_cycles);
  endtask

  // tests
  task automatic test_workload();
    real start_ns;
    real end_ns;
    longint words;
    start_case("workload setup");
    set_rules({random_rule(1, 1), random_rule(1, 1), random_rule(1, 1), 8'b000_001_00});
    rule_choice = 4'hF;
    power_on();
    start_case("workload full injection, uniform destinations");
    lane_percent = 100;
    traffic(TRAFFIC_RANDOM, 100, 100);
    start_ns = $realtime;
    words = 0;
    for (int tile = 0; tile < tile_count; tile++) words -= delivered_words[tile];
    clk_cycles(3000);
    for (int tile = 0; tile < tile_count; tile++) words += delivered_words[tile];
    end_ns = $realtime;
    wait_quiet(2000, "workload drain");
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE workload_words_per_cycle %0.3f", words / 8.0 / 3000.0);
    power_off();
  endtask

  task automatic test_conflict_free();
    real rate;
    real lowest;
    longint count [8];
    lowest = 8.0;
    rule_choice = 4'hF;
    for (int round = 0; round < 3; round++) begin
      start_case($sformatf("conflict-free round %0d", round));
      if (round == 0) set_rules({random_rule(1, 1), random_rule(1, 1), 8'b111_111_00, 8'b000_001_00});
      else set_rules(uniform_rules());
      if (round == 0) power_on();
      traffic(TRAFFIC_CONFLICT_FREE, 100, 100);
      clk_cycles(40);
      for (int tile = 0; tile < tile_count; tile++) count[tile] = delivered_words[tile];
      ready_fell = 1'b0;
      watch_ready = 1'b1;
      clk_cycles(400);
      watch_ready = 1'b0;
      for (int tile = 0; tile < tile_count; tile++) begin
        rate = (delivered_words[tile] - count[tile]) / 400.0;
        if (rate < lowest) lowest = rate;
        if (rate < 8.0) $display("tile %0d: %0.3f words per cycle in round %0d", tile, rate, round);
      end
      if (ready_fell) fail("snd_ready fell under conflict-free load");
      wait_quiet(200, "conflict-free drain");
    end
    $display("FIGURE conflict_free_words_per_cycle %0.3f", lowest);
    if (lowest < 8.0) fail($sformatf("lowest tile sustained %0.3f words per cycle on conflict-free patterns", lowest));
    power_off();
  endtask

  task automatic test_latency();
    start_case("latency single words");
    set_rules(any_rules());
    rule_choice = 4'hF;
    power_on();
    latency_exact = 1'b1;
    for (int trial = 0; trial < 40; trial++) begin
      for (int tile = 0; tile < tile_count; tile++) begin
        traffic_kind[tile] = TRAFFIC_SINGLE;
        inject_percent[tile] = 100;
        budget[tile] = 1;
      end
      wait_quiet(40, "single word");
    end
    start_case("latency conflict-free beats");
    set_rules(uniform_rules());
    for (int trial = 0; trial < 20; trial++) begin
      for (int tile = 0; tile < tile_count; tile++) begin
        traffic_kind[tile] = TRAFFIC_CONFLICT_FREE;
        inject_percent[tile] = 100;
        budget[tile] = 1;
      end
      wait_quiet(40, "conflict-free beat");
    end
    latency_exact = 1'b0;
    $display("FIGURE latency_cycles %0d", latency_max);
    power_off();
  endtask

  task automatic test_model();
    string names [3];
    names = '{"random", "hotspot", "conflict_free"};
    foreach (names[file]) begin
      start_case($sformatf("model %s.vec", names[file]));
      if (file > 0) power_off();
      power_on();
      play_vectors(names[file]);
    end
    power_off();
  endtask

  // one beat on every tile, held on snd_valid until taken
  task automatic hold_beats(output int words [8]);
    for (int tile = 0; tile < tile_count; tile++) begin
      traffic_kind[tile] = TRAFFIC_RANDOM;
      inject_percent[tile] = 100;
      ready_percent[tile] = 100;
      budget[tile] = 1;
    end
    clk_cycles(4);
    for (int tile = 0; tile < tile_count; tile++) begin
      words[tile] = $countones(beat_valid[tile]);
      if (words[tile] == 0 || beat_taken[tile]) fail($sformatf("bench: no beat held on tile %0d", tile));
    end
  endtask

  // the scoreboard has checked every lane by now
  task automatic expect_delivered(input int words [8], input longint delivered_start [8], input string what);
    wait_quiet(400, what);
    for (int tile = 0; tile < tile_count; tile++)
      if (delivered_words[tile] - delivered_start[tile] != words[tile])
        fail($sformatf("%s: tile %0d delivered %0d words of its beat of %0d", what, tile, delivered_words[tile] - delivered_start[tile], words[tile]));
  endtask

  task automatic first_beats_after_power_up(input string what);
    int words [8];
    longint delivered_start [8];
    for (int tile = 0; tile < tile_count; tile++) delivered_start[tile] = delivered_words[tile];
    hold_beats(words);
    power_on();
    expect_delivered(words, delivered_start, what);
  endtask

  task automatic test_rules();
    logic [31:0] rules;
    logic [31:0] data;
    bit acknowledged;
    int words [8];
    longint delivered_start [8];
    int sent;

    rule_choice = 4'hF;
    lane_percent = 100;
    start_case("rules at their reset value route the first beats after power-up");
    first_beats_after_power_up("first beats with the reset rules");

    start_case("rules.vec, every value of every rule field");
    play_vectors("rules");
    power_off();

    // The tiles still hold the last segment's rules, and every word of the held beats goes
    // elsewhere under those and under the reset value.
    start_case("RULES written with the tiles off, first beats after power-up");
    set_rules(rules_unlike(tile_rules));
    telling = 1'b1;
    clk_cycles(50);
    first_beats_after_power_up("first beats after RULES written with the tiles off");
    power_off();

    start_case("RULES and POWER written back to back with the tiles off, first beats after power-up");
    take_rules(rules_unlike(tile_rules));
    for (int tile = 0; tile < tile_count; tile++) delivered_start[tile] = delivered_words[tile];
    hold_beats(words);
    expect_off = 1'b0;
    reg_access(1'b1, ADDRESS_RULES, tile_rules, data, acknowledged, TIMING_STRICT, 1'b1);
    if (!acknowledged) fail("RULES write with the tiles off was not acknowledged");
    reg_access(1'b1, ADDRESS_POWER, 32'd1, data, acknowledged, TIMING_STRICT, 1'b0);
    if (!acknowledged) fail("POWER write after RULES was not acknowledged");
    wait_status(STATE_MASK, 32'd1, 5000.0, "power-up after back-to-back RULES and POWER");
    expect_delivered(words, delivered_start, "first beats after back-to-back RULES and POWER");

    // reg_ack is sampled a reg_clk cycle after it rises, so the beats start from its rise
    for (int round = 0; round < 8; round++) begin
      start_case($sformatf("beats in the first cycle after a RULES acknowledge, round %0d", round));
      rules = rules_unlike(tile_rules);
      for (int tile = 0; tile < tile_count; tile++) begin
        delivered_start[tile] = delivered_words[tile];
        words[tile] = -int'(formed_words[tile]);
      end
      fork
        begin
          reg_access(1'b1, ADDRESS_RULES, rules, data, acknowledged, TIMING_STRICT);
          if (!acknowledged) fail($sformatf("RULES write of %h was not acknowledged", rules));
        end
        begin
          @(posedge reg_ack);
          take_rules(rules);
          for (int tile = 0; tile < tile_count; tile++) begin
            traffic_kind[tile] = TRAFFIC_RANDOM;
            inject_percent[tile] = 100;
            budget[tile] = 1;
          end
          @(posedge clk);
          @(posedge clk);
          sent = 0;
          for (int tile = 0; tile < tile_count; tile++) begin
            words[tile] += int'(formed_words[tile]);
            sent += words[tile];
          end
          if (outstanding != sent)
            fail($sformatf("beats offered in the first cycle after the RULES acknowledge not taken (snd_ready %h)", snd_ready));
        end
      join
      expect_delivered(words, delivered_start, "beats in the first cycle after a RULES acknowledge");
    end
    telling = 1'b0;
    power_off();
  endtask

  task automatic test_regs();
    real restarted;
    real acknowledged_at;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] other;
    logic [7:0] address;
    bit acknowledged;
    int rises;

    start_case("regs reset values");
    reg_expect(ADDRESS_ID, ID_VALUE);
    reg_expect(ADDRESS_RULES, 32'd0);
    reg_expect(ADDRESS_POWER, 32'd0);
    reg_expect(ADDRESS_STATUS, STATUS_OFF);

    start_case("regs address bits 1:0 ignored");
    reg_expect(8'h01, ID_VALUE);
    reg_expect(8'h02, ID_VALUE);
    reg_expect(8'h03, ID_VALUE);
    reg_expect(8'h07, 32'd0);
    reg_expect(8'h0A, 32'd0);

    start_case("regs unused addresses read 0");
    for (int word = 4; word < 64; word++) reg_expect(8'(4 * word + random_below(4)), 32'd0);

    start_case("regs writes to read-only and unused addresses");
    rises = vreg_en_rises;
    reg_write(ADDRESS_ID, random32());
    reg_write(8'h02, 32'hFFFF_FFFF);
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_write(8'h0F, 32'hFFFF_FFFF);
    for (int count = 0; count < 12; count++) reg_write(8'(8'h10 + 4 * random_below(60) + random_below(4)), random32());
    reg_write(8'hFC, 32'hFFFF_FFFF);
    reg_write(8'h10, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_ID, ID_VALUE);
    reg_expect(ADDRESS_RULES, 32'd0);
    reg_expect(ADDRESS_POWER, 32'd0);
    reg_expect(ADDRESS_STATUS, STATUS_OFF);
    reg_expect(8'hFC, 32'd0);
    reg_expect(8'h10, 32'd0);
    if (vreg_en_rises != rises) fail("vreg_en rose after writes to read-only and unused addresses");

    start_case("regs RULES write and read-back");
    for (int count = 0; count < 8; count++) begin
      case (count)
        0: value = 32'hFFFF_FFFF;
        1: value = 32'h0000_0000;
        2: value = 32'hA5A5_A5A5;
        3: value = 32'h5A5A_5A5A;
        default: value = random32();
      endcase
      set_rules(value);
      reg_expect(ADDRESS_RULES, value);
    end
    value = random32();
    reg_write(8'h06, value);
    reg_expect(ADDRESS_RULES, value);
    take_rules(value);

    start_case("regs back-to-back requests");
    value = random32();
    other = random32();
    reg_access(1'b1, ADDRESS_RULES, value, data, acknowledged, TIMING_STRICT, 1'b1);
    reg_access(1'b0, ADDRESS_RULES, '0, data, acknowledged, TIMING_STRICT, 1'b1);
    if (data != value) fail($sformatf("read straight after a RULES write returned %h, expected %h", data, value));
    reg_access(1'b0, ADDRESS_ID, '0, data, acknowledged, TIMING_STRICT, 1'b1);
    if (data != ID_VALUE) fail($sformatf("chained ID read returned %h", data));
    reg_access(1'b1, ADDRESS_RULES, other, data, acknowledged, TIMING_STRICT, 1'b1);
    reg_access(1'b1, 8'h20, random32(), data, acknowledged, TIMING_STRICT, 1'b1);
    reg_access(1'b0, ADDRESS_RULES, '0, data, acknowledged, TIMING_STRICT, 1'b0);
    if (data != other) fail($sformatf("chained RULES read returned %h, expected %h", data, other));
    take_rules(other);

    start_case("regs crossing write waits while clk is stopped");
    value = random32();
    restarted = 0.0;
    acknowledged_at = 0.0;
    clk_stopped = 1'b1;
    fork
      begin
        reg_access(1'b1, ADDRESS_RULES, value, data, acknowledged, TIMING_ANY);
        acknowledged_at = $realtime;
      end
      begin
        #300;
        restarted = $realtime;
        clk_stopped = 1'b0;
      end
    join
    if (!acknowledged || acknowledged_at < restarted) fail("RULES write acknowledged while clk was stopped");
    reg_expect(ADDRESS_RULES, value);
    take_rules(value);

    start_case("regs STATUS good follows vreg_good");
    vreg_hold_value = 1'b1;
    vreg_hold = 1'b1;
    wait_status(32'h0000_003F, STATUS_OFF | 32'h10, 500.0, "STATUS good with vreg_good high");
    vreg_hold = 1'b0;
    wait_status(32'h0000_003F, STATUS_OFF, 500.0, "STATUS good with vreg_good low");
    if (vreg_en_rises != rises) fail("vreg_en rose without a power request");

    // a slow regulator keeps busy up long enough to be read
    start_case("regs POWER write and read-back");
    expect_off = 1'b0;
    status_union = '0;
    regulator.rise_ns = 150.0;
    regulator.fall_ns = 150.0;
    reg_write(ADDRESS_POWER, 32'd1);
    reg_expect(ADDRESS_POWER, 32'd1);
    wait_status(STATE_MASK, 32'd1, 5000.0, "power-up");
    if (!status_union[BUSY]) fail("STATUS busy never seen during a power-up");
    reg_expect(ADDRESS_STATUS, 32'h0000_0031);
    status_union = '0;
    reg_write(ADDRESS_POWER, 32'd0);
    reg_expect(ADDRESS_POWER, 32'd0);
    settle_off(1'b0);
    if (!status_union[BUSY]) fail("STATUS busy never seen during a power-down");
    regulator.rise_ns = 40.0;
    regulator.fall_ns = 30.0;
    wait_status(32'h0000_003F, STATUS_OFF, 500.0, "STATUS after power-down");

    start_case("regs POWER writes during a power-up");
    expect_off = 1'b0;
    reg_access(1'b1, ADDRESS_POWER, 32'd1, data, acknowledged, TIMING_STRICT, 1'b1);
    reg_access(1'b1, ADDRESS_POWER, 32'd0, data, acknowledged, TIMING_STRICT, 1'b0);
    reg_expect(ADDRESS_POWER, 32'd0);
    settle_off(1'b0);
    expect_off = 1'b0;
    reg_write(ADDRESS_POWER, 32'd1);
    wait_vreg_en(1'b1, 200, "power-up");
    clk_cycles(30);
    reg_write(ADDRESS_POWER, 32'd0);
    settle_off(1'b0);
    wait_status(32'h0000_003F, STATUS_OFF, 500.0, "STATUS after an interrupted power-up");
  endtask

  // the two clocks keep nearly the same phase through a run, so a POWER write reaches the
  // sequencer a fixed time after its request. that time is measured on a write of 1, and
  // vreg_good is then raised so that the write of 0 lands a known number of cycles into the
  // power-up. drain stays high until ON, so the held beats must not be taken.
  task automatic withdraw_power_up(input string state_name, input int landing, input int expected_down);
    real latency_ns;
    real arrival_ns;
    int down_cycles;
    int slots;

    start_case($sformatf("power-up withdrawn in %s, %0d cycles after vreg_good rose", state_name, landing));
    wait (regulator.rail === 1'b0);
    vreg_hold_value = 1'b0;
    vreg_hold = 1'b1;
    expect_off = 1'b0;

    // request to sequencer
    reg_write(ADDRESS_POWER, 32'd1);
    if (vreg_en !== 1'b1) fail("vreg_en low after a POWER write of 1 was acknowledged");
    latency_ns = vreg_en_rise_ns - request_ns;
    repeat (4) @(posedge reg_clk);

    // the next request rises on a falling reg_clk edge, in slots of 10 ns from here
    @(negedge reg_clk);
    slots = 1;
    while (slots * REG_PERIOD_NS + latency_ns - (landing + 0.5) * period_ns < 1.0) slots++;
    arrival_ns = $realtime + slots * REG_PERIOD_NS + latency_ns;
    fork
      begin
        #(slots * REG_PERIOD_NS - REG_PERIOD_NS / 2.0);
        reg_write(ADDRESS_POWER, 32'd0);
      end
      begin
        #(arrival_ns - (landing + 0.5) * period_ns - $realtime);
        vreg_hold_value = 1'b1;
      end
    join
    if (request_ns + latency_ns - arrival_ns > 0.1 || arrival_ns - request_ns - latency_ns > 0.1)
      fail($sformatf("bench: POWER request at %0.3f ns, planned for %0.3f ns", request_ns, arrival_ns - latency_ns));
    wait_vreg_en(1'b0, 100, $sformatf("power-up withdrawn in %s", state_name));
    vreg_hold = 1'b0;

    down_cycles = int'((vreg_en_fall_ns - arrival_ns) / period_ns);
    $display("power-up withdrawn in %s: vreg_en fell %0d cycles after the request reached the sequencer", state_name, down_cycles);
    if (down_cycles < expected_down || down_cycles > expected_down + 1)
      fail($sformatf("vreg_en fell %0d cycles after a POWER write of 0 reached the sequencer in %s, expected %0d",
                     down_cycles, state_name, expected_down));
    settle_off(1'b0);
    if (outstanding != 0 || !pending_beats()) fail($sformatf("a power-up withdrawn in %s accepted a held beat", state_name));
  endtask

  task automatic test_power();
    logic [31:0] status;
    logic [31:0] data;
    bit acknowledged;
    longint request_cycle;
    longint close_cycle;
    int rises;
    int falls;
    int count;

    set_rules(any_rules());
    rule_choice = 4'hF;

    start_case("power beat held on snd_valid through a power-up");
    lane_percent = 60;
    for (int tile = 0; tile < tile_count; tile++) begin
      traffic_kind[tile] = TRAFFIC_RANDOM;
      inject_percent[tile] = 100;
      budget[tile] = 1;
    end
    clk_cycles(30);
    if (outstanding != 0 || !pending_beats()) fail("bench: held beats not in place");

    // UP_WAIT goes straight to DOWN_VREG, UP_RESET through DOWN_RESET and DOWN_CLOCK, and
    // UP_RELEASE and UP_OPEN through DOWN_DRAIN as well
    withdraw_power_up("UP_WAIT", 8, 0);
    withdraw_power_up("UP_RESET", 25, 20);
    withdraw_power_up("UP_RELEASE", 35, 30);
    withdraw_power_up("UP_OPEN", 40, 30);

    start_case("power-up accepts the held beats once");
    power_on();
    wait_quiet(400, "held beats");
    clk_cycles(40);

    start_case("power-down and power-up in mid-traffic");
    lane_percent = 70;
    traffic(TRAFFIC_RANDOM, 70, 60);
    clk_cycles(300);
    power_off();
    clk_cycles(40);
    power_on();
    clk_cycles(300);

    start_case("power-down with rcv_ready low while beats sit in the output slices, then drained");
    lane_percent = 100;
    traffic(TRAFFIC_RANDOM, 100, 0);
    clk_cycles(60);
    if (rcv_valid == '0) fail("bench: output slices not filled");
    reg_write(ADDRESS_POWER, 32'd0);
    clk_cycles(300);
    if (rcv_valid == '0 || snd_ready != '0) fail($sformatf("with rcv_ready low and words held: rcv_valid %h snd_ready %h 300 cycles into a power-down", rcv_valid, snd_ready));
    set_ready(100);
    settle_off(1'b0);

    start_case("power-down time-out with rcv_ready low sets dropped");
    power_on();
    traffic(TRAFFIC_RANDOM, 100, 100);
    clk_cycles(100);
    set_ready(0);
    clk_cycles(60);
    for (int tile = 0; tile < tile_count; tile++) traffic_kind[tile] = TRAFFIC_NONE;
    loss_allowed = 1'b1;
    request_cycle = cycle;
    reg_write(ADDRESS_POWER, 32'd0);
    count = 0;
    while (rcv_valid != '0) begin
      @(posedge clk);
      count++;
      if (count > 3 * DRAIN_TIMEOUT) fail("clamps never closed with rcv_ready low");
    end
    close_cycle = cycle;
    $display("clamps closed %0d cycles after the POWER write was issued", close_cycle - request_cycle);
    if (close_cycle - request_cycle < DRAIN_TIMEOUT || close_cycle - request_cycle > DRAIN_TIMEOUT + 120)
      fail($sformatf("drain time-out closed the clamps %0d cycles after the POWER write, expected %0d plus the crossing",
                     close_cycle - request_cycle, DRAIN_TIMEOUT));
    if (outstanding == 0) fail("bench: no words held at the time-out");
    wait_status(STATE_MASK, 32'd0, 5000.0, "power-down by time-out");
    reg_read(ADDRESS_STATUS, status);
    if (!status[DROPPED]) fail($sformatf("time-out with %0d words held did not set 'dropped' (STATUS %h)", outstanding, status));
    forget_words();
    expect_off = 1'b1;
    clk_cycles(20);
    loss_allowed = 1'b0;
    set_ready(100);

    start_case("power-up after a time-out delivers none of the dropped words");
    power_on();
    traffic(TRAFFIC_RANDOM, 50, 100);
    clk_cycles(200);
    wait_quiet(400, "after time-out");

    start_case("power-down with sparse traffic on one tile");
    for (int tile = 0; tile < tile_count; tile++) traffic_kind[tile] = TRAFFIC_NONE;
    lane_percent = 30;
    traffic_kind[3] = TRAFFIC_RANDOM;
    inject_percent[3] = 10;
    budget[3] = -1;
    clk_cycles(100);
    power_off();
    power_on();

    start_case("back-to-back off and on writes");
    lane_percent = 80;
    traffic(TRAFFIC_RANDOM, 60, 80);
    clk_cycles(150);
    regulator.fall_ns = 90.0;
    rises = vreg_en_rises;
    falls = vreg_en_falls;
    reg_access(1'b1, ADDRESS_POWER, 32'd0, data, acknowledged, TIMING_STRICT, 1'b1);
    reg_access(1'b1, ADDRESS_POWER, 32'd1, data, acknowledged, TIMING_STRICT, 1'b0);
    wait_vreg_en(1'b0, 5000, "off-on writes");
    wait_status(STATE_MASK, 32'd1, 5000.0, "power-up after off-on writes");
    if (vreg_en_falls == falls || vreg_en_rises == rises) fail("off-on writes did not give a full power-down before the power-up");
    reg_read(ADDRESS_STATUS, status);
    if (status[DROPPED] || status[FAULT]) fail($sformatf("STATUS %h after off-on writes", status));
    regulator.fall_ns = 30.0;
    clk_cycles(200);

    start_case("back-to-back on and off writes");
    wait_quiet(400, "before on-off writes");
    power_off();
    expect_off = 1'b0;
    reg_access(1'b1, ADDRESS_POWER, 32'd1, data, acknowledged, TIMING_STRICT, 1'b1);
    reg_access(1'b1, ADDRESS_POWER, 32'd0, data, acknowledged, TIMING_STRICT, 1'b0);
    settle_off(1'b0);
    rises = vreg_en_rises;
    clk_cycles(300);
    if (vreg_en_rises != rises) fail("tiles powered up after on-off writes");
    reg_expect(ADDRESS_POWER, 32'd0);

    // a high pulse before the rail is up, then a dip early in the count of UP_WAIT
    start_case("vreg_good glitches during power-up");
    expect_off = 1'b0;
    regulator.rise_ns = 100.0;
    fork
      reg_write(ADDRESS_POWER, 32'd1);
      begin
        wait_vreg_en(1'b1, 500, "power-up");
        #10;
        vreg_hold_value = 1'b1;
        vreg_hold = 1'b1;
        #6;
        vreg_hold = 1'b0;
        wait (regulator.rail === 1'b1);
        #8;
        vreg_hold_value = 1'b0;
        vreg_hold = 1'b1;
        #3;
        vreg_hold = 1'b0;
      end
    join
    regulator.rise_ns = 40.0;
    wait_status(STATE_MASK, 32'd1, 5000.0, "power-up with glitches");
    reg_read(ADDRESS_STATUS, status);
    if (status[FAULT]) fail("vreg_good glitch in UP_WAIT set 'fault'");

    start_case("vreg_good falls while on");
    lane_percent = 100;
    traffic(TRAFFIC_RANDOM, 100, 100);
    clk_cycles(200);
    loss_allowed = 1'b1;
    @(posedge clk);
    #(clk_phase());
    vreg_hold_value = 1'b0;
    vreg_hold = 1'b1;
    for (int tile = 0; tile < tile_count; tile++) traffic_kind[tile] = TRAFFIC_NONE;
    clk_cycles(8);
    if (snd_ready != '0 || rcv_valid != '0) fail("clamps open after vreg_good fell");
    wait_status(32'h0000_0007, 32'h0000_0004, 5000.0, "fault after vreg_good fell");
    forget_words();
    expect_off = 1'b1;
    wait_vreg_en(1'b0, 1000, "fault power-down");
    #(regulator.fall_ns + 20.0);
    vreg_hold = 1'b0;
    loss_allowed = 1'b0;

    start_case("fault lock holds the tiles off");
    rises = vreg_en_rises;
    clk_cycles(400);
    if (vreg_en_rises != rises) fail("tiles powered up again after a fault without a new POWER write");
    reg_read(ADDRESS_STATUS, status);
    if (!status[FAULT] || status[ON]) fail($sformatf("STATUS %h under the fault lock", status));
    power_on();
    traffic(TRAFFIC_RANDOM, 60, 100);
    clk_cycles(200);
    wait_quiet(400, "after the fault");

    // The pulse is shorter than the regulator's fall delay, so the rail stays up,
    // and a tile whose clock kept running would hand its receive register to a
    // closed clamp and lose the words.
    start_case("test mode, test_iso stops the tile clocks with words in flight");
    traffic(TRAFFIC_RANDOM, 100, 100);
    clk_cycles(100);
    @(posedge clk);
    #(clk_phase());
    test_mode = 1'b1;
    clk_cycles(4);
    test_iso = 1'b1;
    clk_cycles(12);
    if (snd_ready != '0 || rcv_valid != '0) fail("clamps open in test mode with test_iso at 1");
    test_iso = 1'b0;
    clk_cycles(4);
    test_mode = 1'b0;
    clk_cycles(100);
    wait_quiet(600, "after a test_iso pulse in test mode");

    power_off();

    // The sequencer runs on in test mode, so a power-down can pass its drain wait while test_iso
    // holds the tile clocks. The tiles then resume with an idle flag from before the stop and a
    // word at each stage in turn, kept in the unit by rcv_ready low, and the clamps must wait
    // for it. A slow regulator keeps the rail up through the stop.
    for (int position = 1; position <= 6; position++) begin
      start_case($sformatf("test mode, power-down while test_iso stops the tiles %0d cycles after a word was sent", position));
      power_on();
      set_ready(0);
      @(posedge clk);
      #(clk_phase());
      for (int tile = 0; tile < tile_count; tile++) begin
        traffic_kind[tile] = TRAFFIC_SINGLE;
        inject_percent[tile] = 100;
        budget[tile] = 1;
      end

      // stop with the word at its stage
      @(posedge clk);
      repeat (position) @(posedge clk);
      #0.02;
      regulator.fall_ns = 500.0;
      test_mode = 1'b1;
      test_iso = 1'b1;
      if (outstanding != tile_count) fail($sformatf("bench: %0d words sent before the stop, expected %0d", outstanding, tile_count));

      // power-down reaches DOWN_DRAIN
      reg_write(ADDRESS_POWER, 32'd0);
      clk_cycles(16);
      wait_status(STATE_MASK, 32'd2, 1000.0, "power-down with the tiles stopped");

      // resume, then let the cluster take the words
      @(posedge clk);
      #0.02;
      test_iso = 1'b0;
      clk_cycles(4);
      test_mode = 1'b0;
      regulator.fall_ns = 30.0;
      clk_cycles(30);
      set_ready(100);
      settle_off(1'b0);
    end

    start_case("test mode, vreg_en and clamps follow test_iso");
    wait (regulator.rail === 1'b0);
    test_iso = 1'b1;
    test_mode = 1'b1;
    clk_cycles(8);
    if (vreg_en !== 1'b0) fail("vreg_en high in test mode with test_iso at 1");
    test_iso = 1'b0;
    clk_cycles(8);
    if (vreg_en !== 1'b1) fail("vreg_en low in test mode with test_iso at 0");
    test_iso = 1'b1;
    clk_cycles(8);
    if (vreg_en !== 1'b0) fail("vreg_en high in test mode with test_iso back at 1");
    test_mode = 1'b0;
    test_iso = 1'b0;
    clk_cycles(8);
    if (vreg_en !== 1'b0) fail("vreg_en high after test mode with the tiles off");
    #(regulator.fall_ns + 10.0);
  endtask

  task automatic test_reset_core();
    logic [31:0] rules;
    logic [31:0] data;
    logic [31:0] status;
    bit acknowledged;
    real released;
    real acknowledged_at;
    int start;
    int rises;

    rules = any_rules();
    rule_choice = 4'hF;
    set_rules(rules);
    power_on();
    lane_percent = 100;
    traffic(TRAFFIC_RANDOM, 100, 100);
    clk_cycles(100);

    start_case($sformatf("rst_n alone in mid-traffic after %0d writes, then a read in its first cycle", crossing_writes));
    core_reset(CORE_RESET_CYCLES);
    reg_expect(ADDRESS_ID, ID_VALUE);
    wait_status(STATE_MASK, 32'd1, 5000.0, "tiles return after rst_n");
    clk_cycles(200);
    reg_expect(ADDRESS_RULES, rules);
    reg_expect(ADDRESS_POWER, 32'd1);

    start_case("rst_n alone while the regulator is slow to fall");
    regulator.fall_ns = 150.0;
    core_reset(CORE_RESET_CYCLES);
    wait_status(STATE_MASK, 32'd1, 5000.0, "tiles return after rst_n");
    regulator.fall_ns = 30.0;
    clk_cycles(200);

    reg_write(ADDRESS_RULES, rules);
    start_case($sformatf("rst_n alone in mid-traffic after %0d writes, then a crossing write in its first cycle", crossing_writes));
    core_reset(CORE_RESET_CYCLES);
    reg_access(1'b1, ADDRESS_POWER, 32'd1, data, acknowledged, TIMING_ANY);
    if (!acknowledged) fail("POWER write after rst_n not acknowledged");
    wait_status(STATE_MASK, 32'd1, 5000.0, "tiles return after rst_n");
    clk_cycles(200);

    for (int position = 0; position < 7; position++) begin
      start_case($sformatf("rst_n in reg_clk cycle %0d of a crossing write to %s", position, position % 2 ? "RULES" : "POWER"));
      start = reg_requests;
      fork
        begin
          if (position % 2) reg_access(1'b1, ADDRESS_RULES, rules, data, acknowledged, TIMING_ANY);
          else reg_access(1'b1, ADDRESS_POWER, 32'd1, data, acknowledged, TIMING_ANY);
          if (!acknowledged) fail("crossing write interrupted by rst_n was not acknowledged");
        end
        begin
          wait (reg_requests != start);
          repeat (position) @(posedge reg_clk);
          #(0.5 + 8.0 * random_below(1000) / 1000.0);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      wait_status(STATE_MASK, 32'd1, 5000.0, "tiles return after rst_n");
      reg_expect(ADDRESS_RULES, rules);
      reg_expect(ADDRESS_POWER, 32'd1);
      clk_cycles(100);
    end

    start_case("crossing write during rst_n is acknowledged after it ends");
    wait_quiet(500, "before the long rst_n");
    rules = any_rules();
    released = 0.0;
    acknowledged_at = 0.0;
    fork
      begin
        @(posedge clk);
        #(clk_phase());
        rst_n = 1'b0;
        #300;
        rst_n = 1'b1;
        released = $realtime;
      end
      begin
        #20;
        reg_access(1'b1, ADDRESS_RULES, rules, data, acknowledged, TIMING_ANY);
        acknowledged_at = $realtime;
        if (!acknowledged) fail("RULES write during rst_n not acknowledged");
      end
    join
    if (acknowledged_at < released) fail("RULES write acknowledged while rst_n was asserted");
    take_rules(rules);
    reg_expect(ADDRESS_RULES, rules);
    wait_status(STATE_MASK, 32'd1, 5000.0, "tiles return after rst_n");
    traffic(TRAFFIC_RANDOM, 100, 100);
    clk_cycles(200);

    for (int round = 0; round < 2; round++) begin
      wait_quiet(500, "before power-down");
      if (round == 0) power_off(1'b0, TIMING_ANY);
      else set_rules(any_rules(), TIMING_ANY);
      start_case($sformatf("rst_n alone with the tiles off after %0d writes", crossing_writes));
      rises = vreg_en_rises;
      core_reset(CORE_RESET_CYCLES);
      clk_cycles(600);
      if (vreg_en_rises != rises) fail("tiles powered up by themselves after rst_n");
      reg_expect(ADDRESS_POWER, 32'd0);
      reg_expect(ADDRESS_RULES, tile_rules);
      reg_read(ADDRESS_STATUS, status);
      if (status[ON] || status[BUSY]) fail($sformatf("STATUS %h after rst_n with the tiles off", status));
    end

    start_case("power-up and traffic after the core resets");
    power_on(TIMING_ANY);
    traffic(TRAFFIC_RANDOM, 80, 90);
    clk_cycles(200);
    wait_quiet(500, "final drain");
    power_off();
  endtask

  task automatic restore(input logic [31:0] rules);
    set_rules(rules, TIMING_ANY);
    power_on(TIMING_ANY);
  endtask

  task automatic after_reg_reset();
    reg_expect(ADDRESS_RULES, 32'd0, TIMING_AFTER_RESET);
    reg_expect(ADDRESS_POWER, 32'd0);
    settle_off(1'b0);
    take_rules('0);
    reg_expect(ADDRESS_RULES, 32'd0);
  endtask

  // A POWER write of 1 in the first reg_clk cycle after reg_rst_n ends is carried by the marked
  // resend. The tiles must still power down: from ON through DOWN_DRAIN, and from a power-up
  // state along its abort path. The held rules load in OFF, the carried request then powers the
  // tiles up again, and a RULES write once STATUS shows them on must reach every tile. From
  // UP_WAIT the write of 0 is not needed, since vreg_good is held low, so that case measures the
  // time from the end of reg_rst_n to the sequencer; the later states are then reached by
  // raising vreg_good that time ahead, as withdraw_power_up does, and vreg_en must fall as many
  // cycles after the resend arrives as the abort from that state takes.
  task automatic resend_carries_power(input string state_name, input int landing, input int expected_down);
    logic [31:0] data;
    bit acknowledged;
    int falls;
    int wait_count;
    int down_cycles;
    real released;
    real rise_ns;

    start_case($sformatf("reg_rst_n in %s, a POWER write of 1 in the first reg_clk cycle after it, then a RULES write", state_name));
    wait_quiet(500, "before the rules 04040404");
    set_rules(32'h0404_0404);
    if (landing < 0) begin
      power_on();
    end else begin
      wait (regulator.rail === 1'b0);
      vreg_hold_value = 1'b0;
      vreg_hold = 1'b1;
      expect_off = 1'b0;
      reg_write(ADDRESS_POWER, 32'd1);
      clk_cycles(40);
      if (vreg_en !== 1'b1) fail("vreg_en low after a POWER write of 1 was acknowledged");
    end
    falls = vreg_en_falls;

    @(posedge reg_clk);
    #3.0;
    released = $realtime + REG_RESET_CYCLES * REG_PERIOD_NS;
    rise_ns = released + resend_latency_ns - landing * period_ns;
    if (landing > 0 && rise_ns < $realtime + 1.0)
      fail($sformatf("bench: vreg_good would rise %0.1f ns before the reset", $realtime - rise_ns));
    fork
      begin
        reg_reset_now(REG_RESET_CYCLES);
        reg_access(1'b1, ADDRESS_POWER, 32'd1, data, acknowledged, TIMING_ANY);
        if (!acknowledged) fail("POWER write after reg_rst_n not acknowledged");
      end
      begin
        if (landing > 0) begin
          #(rise_ns - $realtime);
          if (regulator.rail !== 1'b1) fail("bench: the rail is not up when vreg_good is let rise");
          vreg_hold = 1'b0;
        end
      end
    join
    if (landing >= 0) begin
      wait_count = 0;
      while (vreg_en_falls == falls) begin
        @(posedge clk);
        wait_count++;
        if (wait_count > 200) fail($sformatf("vreg_en still high 200 cycles after a marked resend in %s", state_name));
      end
      if (landing == 0) begin
        resend_latency_ns = vreg_en_fall_ns - released;
        $display("marked resend: vreg_en fell %0.1f ns after reg_rst_n ended", resend_latency_ns);
        vreg_hold = 1'b0;
      end else begin
        down_cycles = int'((vreg_en_fall_ns - released - resend_latency_ns) / period_ns);
        $display("marked resend in %s: vreg_en fell %0d cycles after it reached the sequencer", state_name, down_cycles);
        if (down_cycles < expected_down || down_cycles > expected_down + 1)
          fail($sformatf("vreg_en fell %0d cycles after a marked resend reached the sequencer in %s, expected %0d",
                         down_cycles, state_name, expected_down));
      end
    end
    reg_expect(ADDRESS_POWER, 32'd1);
    reg_expect(ADDRESS_RULES, 32'd0);
    take_rules('0);

    wait_status(STATE_MASK, 32'd1, 5000.0, "tiles on after the marked resend");
    set_rules(32'h8484_8484);
    reg_expect(ADDRESS_RULES, 32'h8484_8484);

    rule_choice = 4'hF;
    lane_percent = 100;
    for (int tile = 0; tile < tile_count; tile++) begin
      traffic_kind[tile] = TRAFFIC_RANDOM;
      inject_percent[tile] = 100;
      ready_percent[tile] = 100;
      budget[tile] = 4;
    end
    wait_quiet(500, "words after the marked resend");
    for (int tile = 0; tile < tile_count; tile++) traffic_kind[tile] = TRAFFIC_NONE;
    if (vreg_en_falls == falls) fail($sformatf("the tiles were not powered down after a marked resend in %s", state_name));
    power_off();
  endtask

  task automatic test_reset_reg();
    logic [31:0] rules;
    logic [31:0] data;
    bit acknowledged;
    real released;
    real acknowledged_at;
    int start;
    int rises;

    rules = any_rules();
    rule_choice = 4'hF;
    set_rules(rules);
    power_on();
    lane_percent = 100;
    traffic(TRAFFIC_RANDOM, 100, 100);

    for (int round = 0; round < 2; round++) begin
      if (round == 1) reg_write(ADDRESS_RULES, rules);
      clk_cycles(100);
      start_case($sformatf("reg_rst_n alone in mid-traffic after %0d writes, then a read in its first cycle", crossing_writes));
      reg_reset(REG_RESET_CYCLES);
      after_reg_reset();
      rules = any_rules();
      restore(rules);
    end

    for (int position = 0; position < 7; position++) begin
      clk_cycles(60);
      start_case($sformatf("reg_rst_n in reg_clk cycle %0d of a crossing write to %s", position, position % 2 ? "RULES" : "POWER"));
      start = reg_requests;
      fork
        begin
          if (position % 2) reg_access(1'b1, ADDRESS_RULES, rules, data, acknowledged, TIMING_ANY);
          else reg_access(1'b1, ADDRESS_POWER, 32'd1, data, acknowledged, TIMING_ANY);
        end
        begin
          wait (reg_requests != start);
          if (position == 0) #(0.5 + 3.5 * random_below(1000) / 1000.0);
          else begin
            repeat (position) @(posedge reg_clk);
            #(0.5 + 8.5 * random_below(1000) / 1000.0);
          end
          reg_reset_now(REG_RESET_CYCLES);
        end
      join
      after_reg_reset();
      rules = any_rules();
      restore(rules);
    end

    start_case("reg_rst_n in each cycle of a read");
    wait_quiet(500, "before reads");
    power_off();
    for (int position = 0; position < 4; position++) begin
      start = reg_requests;
      fork
        begin
          reg_access(1'b0, ADDRESS_ID, '0, data, acknowledged, TIMING_ANY);
          if (acknowledged && data != ID_VALUE) fail($sformatf("ID read %h before reg_rst_n", data));
        end
        begin
          wait (reg_requests != start);
          repeat (position) @(posedge reg_clk);
          #(0.5 + 8.5 * random_below(1000) / 1000.0);
          reg_reset_now(REG_RESET_CYCLES);
        end
      join
      reg_expect(ADDRESS_ID, ID_VALUE, TIMING_AFTER_RESET);
    end

    // the port is still resending after the last reset, and the write waits for that message
    start_case("reg_rst_n alone with the tiles off");
    set_rules(any_rules(), TIMING_ANY);
    rises = vreg_en_rises;
    reg_reset(REG_RESET_CYCLES);
    reg_expect(ADDRESS_RULES, 32'd0, TIMING_AFTER_RESET);
    clk_cycles(600);
    if (vreg_en_rises != rises) fail("tiles powered up after reg_rst_n");
    take_rules('0);

    start_case("crossing write during rst_n is acknowledged after it ends");
    rules = any_rules();
    released = 0.0;
    acknowledged_at = 0.0;
    fork
      begin
        @(posedge clk);
        #(clk_phase());
        rst_n = 1'b0;
        #150;
        rst_n = 1'b1;
        released = $realtime;
      end
      begin
        #20;
        reg_access(1'b1, ADDRESS_RULES, rules, data, acknowledged, TIMING_ANY);
        acknowledged_at = $realtime;
        if (!acknowledged) fail("RULES write during rst_n not acknowledged");
      end
    join
    if (acknowledged_at < released) fail("RULES write acknowledged while rst_n was asserted");
    take_rules(rules);
    reg_expect(ADDRESS_RULES, rules);

    start_case("power-up and traffic after the register resets");
    restore(any_rules());
    traffic(TRAFFIC_RANDOM, 80, 90);
    clk_cycles(200);
    wait_quiet(500, "final drain");
    power_off();

    resend_carries_power("ON", -1, 0);
    resend_carries_power("UP_WAIT", 0, 0);
    resend_carries_power("UP_RESET", 25, 20);
    resend_carries_power("UP_RELEASE", 35, 30);
    resend_carries_power("UP_OPEN", 40, 30);
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    bit acknowledged;
    bit tiles_on;
    bit running;
    int start;
    int order;
    string order_name [4];

    order_name = '{"both together", "rst_n first", "reg_rst_n first, rst_n inside it", "reg_rst_n first, rst_n ending after it"};
    rule_choice = 4'hF;
    tiles_on = 1'b0;
    for (int round = 0; round < 8; round++) begin
      order = round % 4;
      start_case($sformatf("random start state %0d", round));
      running = 1'b0;
      if (!tiles_on) begin
        set_rules(any_rules(), TIMING_ANY);
        if (chance(75)) begin
          power_on(TIMING_ANY);
          tiles_on = 1'b1;
        end
      end
      if (tiles_on && chance(80)) begin
        lane_percent = 30 + random_below(71);
        traffic(TRAFFIC_RANDOM, 30 + random_below(71), 40 + random_below(61));
        running = 1'b1;
      end
      clk_cycles(20 + random_below(200));
      if (running && chance(50)) reg_write(ADDRESS_RULES, tile_rules, TIMING_ANY);

      start_case($sformatf("%s, starting in reg_clk cycle %0d of a crossing write", order_name[order], round));
      start = reg_requests;
      fork
        begin
          if (running || chance(50)) begin
            if (chance(50)) reg_access(1'b1, ADDRESS_RULES, tile_rules, data, acknowledged, TIMING_ANY);
            else reg_access(1'b1, ADDRESS_POWER, 32'(tiles_on), data, acknowledged, TIMING_ANY);
          end else reg_access(1'b1, ADDRESS_RULES, any_rules(), data, acknowledged, TIMING_ANY);
        end
        begin
          wait (reg_requests != start);
          repeat (round) @(posedge reg_clk);
          #(0.5 + 8.0 * random_below(1000) / 1000.0);
          case (order)
            0: both_resets_now();
            1: fork
                 core_reset(CORE_RESET_CYCLES);
                 begin
                   #(5 * period_ns);
                   reg_reset_now(REG_RESET_CYCLES);
                 end
               join
            2: fork
                 reg_reset_now(REG_RESET_CYCLES);
                 begin
                   #13;
                   core_reset(CORE_RESET_CYCLES);
                 end
               join
            default: fork
                 reg_reset_now(REG_RESET_CYCLES);
                 begin
                   #35;
                   core_reset(CORE_RESET_CYCLES);
                 end
               join
          endcase
        end
      join
      forget_words();
      take_rules('0);
      tiles_on = 1'b0;

      start_case($sformatf("state after reset round %0d", round));
      reg_expect(ADDRESS_ID, ID_VALUE, TIMING_AFTER_RESET);
      reg_expect(ADDRESS_RULES, 32'd0);
      reg_expect(ADDRESS_POWER, 32'd0);
      wait_status(32'h0000_003F, STATUS_OFF, 3000.0, "STATUS after both resets");
      expect_off = 1'b1;
      check_all_known();

      start_case($sformatf("power-up and traffic after reset round %0d", round));
      set_rules(any_rules());
      power_on();
      tiles_on = 1'b1;
      lane_percent = 100;
      traffic(TRAFFIC_RANDOM, 80, 90);
      clk_cycles(120);
      wait_quiet(500, "traffic after both resets");
      check_all_known();
      if (chance(40)) begin
        power_off();
        tiles_on = 1'b0;
      end
    end
    if (tiles_on) power_off();
  endtask

  task automatic test_backpressure();
    set_rules(any_rules());
    rule_choice = 4'hF;
    power_on();
    for (int round = 0; round < 4; round++) begin
      start_case($sformatf("back-pressure round %0d", round));
      lane_percent = 20 + random_below(81);
      for (int tile = 0; tile < tile_count; tile++) begin
        traffic_kind[tile] = TRAFFIC_RANDOM;
        inject_percent[tile] = 30 + random_below(71);
        ready_percent[tile] = round == 3 ? 5 : 10 + random_below(81);
        budget[tile] = -1;
      end
      clk_cycles(600);
      set_ready(100);
      wait_quiet(3000, "back-pressure drain");
      set_rules(any_rules());
    end
    power_off();
  endtask

  initial begin
    #0.01;
    $display("sgu_tb: test=%s seed=%0d period_ns=%0.3f reg_clk phase %0.3f ns", test_name, seed, period_ns, reg_phase_ns);
    reset_all();
    case (test_name)
      "workload": test_workload();
      "conflict_free": test_conflict_free();
      "latency": test_latency();
      "model": test_model();
      "rules": test_rules();
      "regs": test_regs();
      "power": test_power();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "backpressure": test_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
