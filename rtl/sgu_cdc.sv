module sgu_cdc (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        send_load,
  input  logic [33:0] send_message,
  output logic        send_idle,
  output logic        send_taken,
  output logic [5:0]  reg_status,

  input  logic        sequencer_off,
  input  logic [4:0]  core_status,
  output logic [31:0] cfg_rules,
  output logic        power_request,
  output logic        message_taken
);

  logic        request;
  logic        acknowledge;
  logic        request_sync;
  logic        acknowledge_sync;
  logic [33:0] message;
  logic        message_clk;

  typedef enum logic [1:0] {
    TAKE_IDLE,
    TAKE_SETTLE,
    TAKE_ACK
  } take_state_t;

  take_state_t take_state;
  logic [3:0]  settle_count;
  logic        capture;
  logic [33:0] taken_message;
  logic        taken_clk;
  logic        message_mark;
  logic [31:0] message_rules;
  logic        rules_load;
  logic        pending_load;
  logic [31:0] rules_next;
  logic        rule_hold;
  logic        power_message;
  logic [31:0] pending_rules;
  logic        rules_clk;
  logic        pending_clk;
  logic [4:0]  ready_count;
  logic        core_ready;

  // register side
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (send_load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  assign send_idle = !request && !acknowledge_sync;
  assign send_taken = request && acknowledge_sync;

  // the message has no reset and loads only while request and acknowledge are both low. a reset
  // that cleared it could change the bits while the clk side is sampling them.
  sgu_clock_gate u_message_clock_gate (
    .clk(reg_clk),
    .enable(send_load),
    .test_enable(scan_en),
    .gated_clk(message_clk)
  );

  always_ff @(posedge message_clk) begin
    message <= send_message;
  end

  sgu_sync u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  // clk side handshake
  sgu_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request),
    .data_out(request_sync)
  );

  assign capture = take_state == TAKE_IDLE && request_sync && core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_state <= TAKE_IDLE;
      settle_count <= 4'd0;
      acknowledge <= 1'b0;
      message_taken <= 1'b0;
    end else begin
      message_taken <= capture;
      case (take_state)
        TAKE_IDLE: begin
          if (capture) begin
            // the rules take nine cycles to pass the band registers to tile 7's pin register,
            // so the acknowledge waits until every tile holds them.
            take_state <= TAKE_SETTLE;
            settle_count <= 4'd10;
          end
        end
        TAKE_SETTLE: begin
          if (settle_count == 4'd0) begin
            take_state <= TAKE_ACK;
            acknowledge <= 1'b1;
          end else begin
            settle_count <= settle_count - 4'd1;
          end
        end
        default: begin
          if (!request_sync) begin
            take_state <= TAKE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // message capture
  sgu_clock_gate u_taken_clock_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    taken_message <= message;
  end

  // rules and power request
  assign message_mark = taken_message[33];
  assign message_rules = taken_message[31:0];
  assign rules_load = message_taken && !message_mark && (!rule_hold || sequencer_off);
  assign pending_load = message_taken && !rules_load;
  assign rules_next = message_taken ? message_rules : pending_rules;

  sgu_clock_gate u_rules_clock_gate (
    .clk(clk),
    .enable(rules_load || (rule_hold && sequencer_off) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(rules_clk)
  );

  always_ff @(posedge rules_clk) begin
    if (!rst_n) begin
      cfg_rules <= 32'b0;
    end else begin
      cfg_rules <= rules_next;
    end
  end

  sgu_clock_gate u_pending_clock_gate (
    .clk(clk),
    .enable(pending_load),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_rules <= message_rules;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_hold <= 1'b0;
      power_message <= 1'b0;
    end else begin
      if (message_taken) begin
        power_message <= taken_message[32];
      end
      if (pending_load) begin
        rule_hold <= 1'b1;
      end else if (rules_load || sequencer_off) begin
        rule_hold <= 1'b0;
      end
    end
  end

  // a marked message holds the rules until the sequencer is in OFF, so the sequencer sees no
  // power request while they are held: it powers the tiles down, or aborts a power-up, whatever
  // power the message carries, and acts on that power request once the held rules have loaded.
  assign power_request = power_message && !rule_hold;

  // core ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= 5'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 5'd1;
      core_ready <= ready_count == 5'd31;
    end
  end

  // status to reg_clk
  sgu_sync u_on_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .data_in(core_status[0]),
    .data_out(reg_status[0])
  );

  sgu_sync u_busy_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .data_in(core_status[1]),
    .data_out(reg_status[1])
  );

  sgu_sync u_fault_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .data_in(core_status[2]),
    .data_out(reg_status[2])
  );

  sgu_sync u_dropped_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .data_in(core_status[3]),
    .data_out(reg_status[3])
  );

  sgu_sync u_good_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .data_in(core_status[4]),
    .data_out(reg_status[4])
  );

  sgu_sync u_core_ready_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .data_in(core_ready),
    .data_out(reg_status[5])
  );

endmodule
