// ============================================================================
// config_regs.sv : in-band configuration registers on segment 0
// ============================================================================

module config_regs (
  input  logic         clk,
  input  logic         rst_n,

  // Request from ingress 0
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_index,
  input  logic [31:0]  cfg_wdata,
  input  logic [15:0]  cfg_rid,
  input  logic [7:0]   cfg_tag,
  output logic         cfg_busy,

  // Response into egress 0
  output logic         rsp_valid,
  output logic [127:0] rsp_hdr,
  input  logic         rsp_taken,

  // Routing and queue controls
  output logic [1:0]   die_link,
  output logic [5:0]   stop_level,
  output logic [127:0] mem_base,
  output logic [127:0] mem_limit,
  output logic [63:0]  bus_range,

  // Status
  input  logic [27:0]  current,
  input  logic [27:0]  oldest,
  input  logic [27:0]  occupancy,
  input  logic [3:0]   cpl_stop,

  // Error events
  input  logic [3:0]   err_dropped,
  input  logic [3:0]   err_unrouted,
  input  logic [3:0]   err_stale_ack,
  input  logic [3:0]   err_underflow
);

  localparam logic [31:0] BLOCK_ID = 32'h5752_0001;

  localparam logic [9:0] REG_ID         = 10'h000;
  localparam logic [9:0] REG_DIE_LINK   = 10'h001;
  localparam logic [9:0] REG_QUEUE_CTRL = 10'h002;
  localparam logic [9:0] REG_ERRORS     = 10'h024;

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------

  logic        sel_id;
  logic        sel_die_link;
  logic        sel_queue_ctrl;
  logic [3:0]  sel_base;
  logic [3:0]  sel_limit;
  logic [3:0]  sel_range;
  logic [3:0]  sel_status;
  logic        sel_errors;
  logic        supported;
  logic        write_strobe;
  logic        read_errors;

  assign sel_id         = cfg_index == REG_ID;
  assign sel_die_link   = cfg_index == REG_DIE_LINK;
  assign sel_queue_ctrl = cfg_index == REG_QUEUE_CTRL;
  assign sel_errors     = cfg_index == REG_ERRORS;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      sel_base[t]   = cfg_index == 10'(10'h010 + 2 * t);
      sel_limit[t]  = cfg_index == 10'(10'h011 + 2 * t);
      sel_range[t]  = cfg_index == 10'(10'h018 + t);
      sel_status[t] = cfg_index == 10'(10'h020 + t);
    end
  end

  assign supported    = sel_id | sel_die_link | sel_queue_ctrl | sel_errors
                      | (|sel_base) | (|sel_limit) | (|sel_range) | (|sel_status);
  assign write_strobe = cfg_valid & cfg_write;
  assign read_errors  = cfg_valid & ~cfg_write & sel_errors;

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------

  logic [5:0] queue_ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      die_link   <= 2'd0;
      queue_ctrl <= 6'h3C;
      mem_base   <= '1;
      mem_limit  <= '0;
      for (int t = 0; t < 4; t++) begin
        bus_range[16*t +: 16] <= 16'h00FF;
      end
    end else if (write_strobe) begin
      if (sel_die_link) begin
        die_link <= cfg_wdata[1:0];
      end
      if (sel_queue_ctrl) begin
        queue_ctrl <= cfg_wdata[5:0];
      end
      for (int t = 0; t < 4; t++) begin
        if (sel_base[t]) begin
          mem_base[32*t +: 32] <= cfg_wdata;
        end
        if (sel_limit[t]) begin
          mem_limit[32*t +: 32] <= cfg_wdata;
        end
        if (sel_range[t]) begin
          bus_range[16*t +: 16] <= cfg_wdata[15:0];
        end
      end
    end
  end

  assign stop_level = queue_ctrl;

  // --------------------------------------------------------------------------
  // Error counters
  // --------------------------------------------------------------------------

  // Events are registered first because they come from all four corners
  logic [7:0] dropped_seen;
  logic [3:0] stale_seen;
  logic [3:0] underflow_seen;
  logic [7:0] dropped_count;
  logic [7:0] stale_count;
  logic [7:0] underflow_count;

  function automatic logic [7:0] count_up(input logic [7:0] count, input logic [7:0] events, input logic clear);
    logic [8:0] sum;
    sum = clear ? 9'd0 : {1'b0, count};
    for (int k = 0; k < 8; k++) begin
      sum = sum + 9'(events[k]);
    end
    count_up = sum[8] ? 8'hFF : sum[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_seen    <= '0;
      stale_seen      <= '0;
      underflow_seen  <= '0;
      dropped_count   <= '0;
      stale_count     <= '0;
      underflow_count <= '0;
    end else begin
      dropped_seen    <= {err_unrouted, err_dropped};
      stale_seen      <= err_stale_ack;
      underflow_seen  <= err_underflow;
      dropped_count   <= count_up(dropped_count, dropped_seen, read_errors);
      stale_count     <= count_up(stale_count, {4'd0, stale_seen}, read_errors);
      underflow_count <= count_up(underflow_count, {4'd0, underflow_seen}, read_errors);
    end
  end

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (sel_id) begin
      read_data = BLOCK_ID;
    end
    if (sel_die_link) begin
      read_data = {30'd0, die_link};
    end
    if (sel_queue_ctrl) begin
      read_data = {26'd0, queue_ctrl};
    end
    if (sel_errors) begin
      read_data = {8'd0, underflow_count, stale_count, dropped_count};
    end
    for (int t = 0; t < 4; t++) begin
      if (sel_base[t]) begin
        read_data = mem_base[32*t +: 32];
      end
      if (sel_limit[t]) begin
        read_data = mem_limit[32*t +: 32];
      end
      if (sel_range[t]) begin
        read_data = {16'd0, bus_range[16*t +: 16]};
      end
      if (sel_status[t]) begin
        read_data = {7'd0, cpl_stop[t], 1'b0, occupancy[7*t +: 7], 1'b0, oldest[7*t +: 7], 1'b0, current[7*t +: 7]};
      end
    end
  end

  // Completion: kind Cpl, completer ID 0, status 0 or 1 (unsupported)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (cfg_valid) begin
      rsp_valid <= 1'b1;
    end else if (rsp_taken) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      rsp_hdr <= {3'b010, 5'd0, cfg_rid, cfg_tag, 16'd0, {2'b00, ~supported}, 13'd0, 32'd0,
                  (cfg_write | ~supported) ? 32'd0 : read_data};
    end
  end

  assign cfg_busy = rsp_valid;

endmodule
