// Register ring node
module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // ring symbols
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  // control to the core
  output logic        control_req,
  output logic [1:0]  control_value,
  output logic [6:0]  error_clear,
  input  logic        control_ack,

  // status from the core
  input  logic        status_req,
  input  logic [6:0]  status_error,
  input  logic [95:0] status_counters,
  output logic        status_ack
);

  localparam logic [15:0] BLOCK_ID = 16'h4C5A;

  localparam logic [1:0] PHASE_HEADER = 2'd0;
  localparam logic [1:0] PHASE_ADDRESS = 2'd1;
  localparam logic [1:0] PHASE_LOW = 2'd2;
  localparam logic [1:0] PHASE_HIGH = 2'd3;

  logic [1:0]  phase;
  logic        local_packet;
  logic        local_write;
  logic        target_control;
  logic        target_error;
  logic [15:0] read_value;
  logic [15:0] lookup;
  logic [7:0]  value_low;
  logic [7:0]  symbol_next;
  logic        request_here;
  logic        write_control;
  logic [6:0]  clear_flags;

  logic [1:0]  control;
  logic [6:0]  error_flags;
  logic [95:0] counters;

  logic [6:0]  clear_pending;
  logic [6:0]  clear_sent;
  logic [6:0]  clear_applied;
  logic [6:0]  clear_mask;

  logic        control_ack_sync;
  logic        control_launch;
  logic        status_req_sync;
  logic        status_capture;

  // packet framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_HEADER;
    end else if (phase != PHASE_HEADER || ring_in[7]) begin
      phase <= phase + 2'd1;
    end
  end

  assign request_here = phase == PHASE_HEADER && ring_in[7:6] == 2'b10 && ring_in[4:0] == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_packet <= 1'b0;
      local_write <= 1'b0;
    end else if (phase == PHASE_HEADER) begin
      local_packet <= request_here;
      local_write <= ring_in[5];
    end
  end

  // register lookup at the address symbol
  always_comb begin
    case (ring_in)
      8'h00:   lookup = BLOCK_ID;
      8'h01:   lookup = {14'd0, control};
      8'h02:   lookup = {9'd0, error_flags};
      8'h03:   lookup = counters[15:0];
      8'h04:   lookup = counters[31:16];
      8'h05:   lookup = counters[47:32];
      8'h06:   lookup = counters[63:48];
      8'h07:   lookup = counters[79:64];
      8'h08:   lookup = counters[95:80];
      default: lookup = 16'h0000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_control <= 1'b0;
      target_error <= 1'b0;
    end else if (phase == PHASE_ADDRESS) begin
      target_control <= ring_in == 8'h01;
      target_error <= ring_in == 8'h02;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_ADDRESS) begin
      read_value <= lookup;
    end
  end

  // write at the low data symbol
  assign write_control = local_packet && local_write && phase == PHASE_LOW && target_control;
  assign clear_flags = (local_packet && local_write && phase == PHASE_LOW && target_error) ? ring_in[6:0] : 7'd0;

  always_comb begin
    if (local_write && target_control) begin
      value_low = {6'd0, ring_in[1:0]};
    end else if (local_write && target_error) begin
      value_low = read_value[7:0] & ~ring_in;
    end else begin
      value_low = read_value[7:0];
    end
  end

  // forward, count down or answer
  always_comb begin
    symbol_next = ring_in;
    case (phase)
      PHASE_HEADER: begin
        if (request_here) begin
          symbol_next = {2'b11, ring_in[5], 5'd0};
        end else if (ring_in[7:6] == 2'b10) begin
          symbol_next = {ring_in[7:5], ring_in[4:0] - 5'd1};
        end
      end
      PHASE_LOW: begin
        if (local_packet) begin
          symbol_next = value_low;
        end
      end
      PHASE_HIGH: begin
        if (local_packet) begin
          symbol_next = read_value[15:8];
        end
      end
      default: begin
        symbol_next = ring_in;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out <= 8'h00;
    end else begin
      ring_out <= symbol_next;
    end
  end

  // ring copy of CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b01;
    end else if (write_control) begin
      control <= ring_in[1:0];
    end
  end

  // send CONTROL and clears to the core
  synchronizer #(
    .WIDTH (1)
  ) u_control_ack_sync (
    .clk (clk),
    .d   (control_ack),
    .q   (control_ack_sync)
  );

  assign control_launch = rst_n && control_ack_sync == control_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_req <= 1'b0;
    end else if (control_launch) begin
      control_req <= !control_req;
    end
  end

  // The launched value has no reset. A reset that cuts a request short
  // leaves it in place, so the core never samples it while it changes.
  always_ff @(posedge clk) begin
    if (control_launch) begin
      control_value <= control;
      error_clear <= clear_pending;
    end
  end

  // track clears until a refresh shows them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 7'd0;
      clear_sent <= 7'd0;
      clear_applied <= 7'd0;
    end else begin
      if (control_launch) begin
        clear_pending <= clear_flags;
        clear_sent <= clear_pending;
      end else begin
        clear_pending <= clear_pending | clear_flags;
      end
      clear_applied <= (status_capture ? 7'd0 : clear_applied) | (control_launch ? clear_sent : 7'd0);
    end
  end

  // A refresh may carry a snapshot taken before the core applied a clear.
  // Mask such flags until the first refresh launched after the core's
  // acknowledge has arrived.
  assign clear_mask = clear_pending | clear_sent | clear_applied;

  // take status refreshes from the core
  synchronizer #(
    .WIDTH (1)
  ) u_status_req_sync (
    .clk (clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  assign status_capture = rst_n && status_req_sync != status_ack;

  // Acknowledge follows the request in reset too, so a reset never leaves
  // the core waiting.
  always_ff @(posedge clk) begin
    status_ack <= status_req_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 7'd0;
      counters <= 96'd0;
    end else if (status_capture) begin
      error_flags <= status_error & ~clear_mask & ~clear_flags;
      counters <= status_counters;
    end else begin
      error_flags <= error_flags & ~clear_flags;
    end
  end

endmodule
