// ============================================================================
// epoch_ctrl.sv : current epochs, close and vector snapshot
// ============================================================================

module epoch_ctrl
  import weft_pkg::*;
#(
  parameter int WRAP_MARGIN = 28
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Ingress
  input  logic [SEGMENTS-1:0]                  write_tagged,
  input  logic [SEGMENTS-1:0]                  vector_request,
  output logic [VECTOR_W-1:0]                  vector,
  output logic [VECTOR_W-1:0]                  current,
  output logic                                 generation,

  // Trackers and retire
  output logic [SEGMENTS-1:0]                  advance,
  output logic [SEGMENTS-1:0]                  tag_hold,
  output logic                                 link_flip,
  input  logic [SEGMENTS-1:0]                  close_ready,
  input  logic [SEGMENTS-1:0]                  force_close,
  input  logic [VECTOR_W-1:0]                  oldest,

  // Hold queues
  input  logic [SEGMENTS-1:0]                  head_valid,
  input  logic [SEGMENTS-1:0][VECTOR_W-1:0]    head_vector,
  output logic                                 wrap_stop,

  // Message port
  input  logic                                 link_reset
);

  localparam int REFERENCES = SEGMENTS + 1;

  // Two epochs of slack cover the two-stage distance pipeline below
  localparam logic [EPOCH_W-1:0] ROOM_LIMIT = EPOCH_W'(EPOCHS - 4);
  localparam logic [EPOCH_W-1:0] STOP_LIMIT = EPOCH_W'(EPOCHS - 2 - WRAP_MARGIN);

  logic [SEGMENTS-1:0]              has_writes;
  logic [SEGMENTS-1:0]              close_pending;
  logic [SEGMENTS-1:0]              writes_now;
  logic [SEGMENTS-1:0]              wants_close;
  logic [SEGMENTS-1:0]              advance_now;
  logic [SEGMENTS-1:0]              advance_last;
  logic [SEGMENTS-1:0]              overflow;
  logic [SEGMENTS-1:0]              room;
  logic                             request_now;
  logic [SEGMENTS-1:0][EPOCH_W-1:0] behind;
  logic [SEGMENTS-1:0][REFERENCES-1:0][EPOCH_W-1:0] distance;
  logic [SEGMENTS-1:0]              near_limit;

  assign request_now = |vector_request;

  for (genvar t = 0; t < SEGMENTS; t++) begin : segment
    logic [EPOCH_W-1:0] epoch;
    logic [EPOCH_W-1:0] snapshot;

    assign epoch = current[EPOCH_W*t +: EPOCH_W];

    // ------------------------------------------------------------------------
    // Snapshot field
    // ------------------------------------------------------------------------

    // A write tagged in the request cycle counts as ahead of the completion
    assign writes_now[t] = has_writes[t] || write_tagged[t];
    assign snapshot      = writes_now[t] ? epoch : epoch - 1'b1;

    always_ff @(posedge clk) begin
      vector[EPOCH_W*t +: EPOCH_W] <= snapshot;
    end

    // ------------------------------------------------------------------------
    // Close and advance
    // ------------------------------------------------------------------------
    // The tracker's force_close is a flop of its open row, so for two
    // cycles after an advance it still describes the row that just closed.
    // It is ignored then, which keeps one overflow from closing twice.
    assign overflow[t]    = force_close[t] && !advance[t] && !advance_last[t];
    assign wants_close[t] = close_pending[t]
                         || (writes_now[t] && (request_now || overflow[t] || link_reset));
    assign room[t]        = behind[t] <= ROOM_LIMIT;
    assign advance_now[t] = wants_close[t] && close_ready[t] && room[t] && !advance[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current[EPOCH_W*t +: EPOCH_W] <= '0;
        has_writes[t]                 <= 1'b0;
        close_pending[t]              <= 1'b0;
        advance[t]                    <= 1'b0;
        advance_last[t]               <= 1'b0;
        tag_hold[t]                   <= 1'b0;
      end else begin
        current[EPOCH_W*t +: EPOCH_W] <= epoch + EPOCH_W'(advance_now[t]);
        has_writes[t]                 <= writes_now[t] && !advance_now[t];
        close_pending[t]              <= wants_close[t] && !advance_now[t];
        advance[t]                    <= advance_now[t];
        advance_last[t]               <= advance[t];

        // An overflow close that the wrap rule refuses stays pending while
        // the oldest write is held. The segment's header port is held too,
        // so the open row's counters never pass their limit.
        tag_hold[t]                   <= overflow[t] && !advance_now[t];
      end
    end

    // ------------------------------------------------------------------------
    // Wrap distance
    // ------------------------------------------------------------------------

    // Every epoch still referred to, by the tracker (oldest-open) or by a
    // hold-queue head, is measured by how far it lies behind current(t).
    // The largest distance bounds how far current(t) may advance.
    logic [SEGMENTS-1:0][EPOCH_W-1:0] head_field;

    for (genvar q = 0; q < SEGMENTS; q++) begin : head
      assign head_field[q] = head_vector[q][EPOCH_W*t +: EPOCH_W];
    end

    always_ff @(posedge clk) begin
      distance[t][0] <= epoch - oldest[EPOCH_W*t +: EPOCH_W];
      for (int q = 0; q < SEGMENTS; q++) begin
        if (head_valid[q]) begin
          distance[t][q+1] <= epoch - head_field[q];
        end else begin
          distance[t][q+1] <= '0;
        end
      end
    end

    logic [EPOCH_W-1:0] larger_low;
    logic [EPOCH_W-1:0] larger_high;
    logic [EPOCH_W-1:0] largest;

    assign larger_low  = (distance[t][0] > distance[t][1]) ? distance[t][0] : distance[t][1];
    assign larger_high = (distance[t][2] > distance[t][3]) ? distance[t][2] : distance[t][3];
    always_comb begin
      largest = (larger_low > larger_high) ? larger_low : larger_high;
      if (distance[t][4] > largest) begin
        largest = distance[t][4];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        behind[t] <= '0;
      end else begin
        behind[t] <= largest;
      end
    end

    assign near_limit[t] = behind[t] > STOP_LIMIT;
  end

  // --------------------------------------------------------------------------
  // Generation and stop
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation <= 1'b0;
      link_flip  <= 1'b0;
      wrap_stop  <= 1'b0;
    end else begin
      generation <= generation ^ link_reset;
      link_flip  <= link_reset;
      wrap_stop  <= |near_limit;
    end
  end

endmodule
