// Egress and estimate port registers behind the clamps, with first beats held for their records.
module bte_out_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        power_lost,

  // EGRESS FROM THE SWITCHED DOMAIN, CLAMPED
  input  logic        eg_valid,
  output logic        eg_ready,
  input  logic [31:0] eg_data,
  input  logic [2:0]  eg_carrier,
  input  logic        eg_sob,
  input  logic        eg_eob,
  input  logic        eg_trunc,

  // ESTIMATE FROM THE SWITCHED DOMAIN, CLAMPED
  input  logic        er_valid,
  output logic        er_ready,
  input  logic [2:0]  er_carrier,
  input  logic [3:0]  er_timing,
  input  logic [2:0]  er_phase,
  input  logic [15:0] er_metric,
  input  logic [1:0]  er_flags,

  // EGRESS PORT
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [2:0]  out_carrier,
  output logic        out_sob,
  output logic        out_eob,
  output logic        out_trunc,

  // ESTIMATE PORT
  output logic        est_valid,
  input  logic        est_ready,
  output logic [2:0]  est_carrier,
  output logic [3:0]  est_timing,
  output logic [2:0]  est_phase,
  output logic [15:0] est_metric,
  output logic [1:0]  est_flags,

  // EVENTS, REGISTERED
  output logic        record_event,
  output logic        weak_event,
  output logic        end_event
);

  localparam int BEAT_BITS   = 38;
  localparam int RECORD_BITS = 28;

  // EGRESS SKID
  logic                 beat_push;
  logic                 beat_take;
  logic                 beat_head_valid;
  logic                 beat_head_valid_next;
  logic                 beat_spare_valid;
  logic                 beat_spare_valid_next;
  logic [BEAT_BITS-1:0] beat_in;
  logic [BEAT_BITS-1:0] beat_head;
  logic [BEAT_BITS-1:0] beat_head_next;
  logic [BEAT_BITS-1:0] beat_spare;

  // ESTIMATE SKID
  logic                   record_push;
  logic                   record_head_valid_next;
  logic                   record_spare_valid;
  logic                   record_spare_valid_next;
  logic [RECORD_BITS-1:0] record_in;
  logic [RECORD_BITS-1:0] record_head;
  logic [RECORD_BITS-1:0] record_spare;

  // RECORDS AHEAD OF FIRST BEATS
  logic [2:0] records_ahead;
  logic [2:0] records_ahead_next;
  logic       first_taken;
  logic       record_taken;
  logic       record_counted;             // a record left in the previous cycle and its burst is not lost
  logic       out_eob_taken;

  assign beat_in   = {eg_data, eg_carrier, eg_sob, eg_eob, eg_trunc};
  assign record_in = {er_carrier, er_timing, er_phase, er_metric, er_flags};

  assign beat_push     = eg_valid && eg_ready;
  assign beat_take     = out_valid && out_ready;
  assign record_push   = er_valid && er_ready;
  assign record_taken  = est_valid && est_ready;
  assign first_taken   = beat_take && out_sob;
  assign out_eob_taken = beat_take && out_eob;

  assign {out_data, out_carrier, out_sob, out_eob, out_trunc}      = beat_head;
  assign {est_carrier, est_timing, est_phase, est_metric, est_flags} = record_head;

  // EGRESS NEXT STATE
  always_comb begin
    beat_head_valid_next  = beat_head_valid;
    beat_spare_valid_next = beat_spare_valid;
    beat_head_next        = beat_head;
    if (power_lost) begin
      beat_head_valid_next  = 1'b0;
      beat_spare_valid_next = 1'b0;
    end else if (beat_take || !beat_head_valid) begin
      beat_head_valid_next  = beat_spare_valid || beat_push;
      beat_spare_valid_next = beat_spare_valid && beat_push;
      if (beat_spare_valid) begin
        beat_head_next = beat_spare;
      end else if (beat_push) begin
        beat_head_next = beat_in;
      end
    end else if (beat_push) begin
      beat_spare_valid_next = 1'b1;
    end
  end

  // RECORD COUNT
  // Records are counted from the registered transfer, so that est_ready has no path to out_valid. A first beat
  // then leaves at least one cycle after its record.
  always_comb begin
    records_ahead_next = records_ahead;
    if (power_lost) begin
      records_ahead_next = 3'd0;
    end else if (record_counted && !first_taken) begin
      records_ahead_next = records_ahead + 3'd1;
    end else if (first_taken && !record_counted) begin
      records_ahead_next = records_ahead - 3'd1;
    end
  end

  // EGRESS REGISTERS
  // A first beat is offered only once its record has left, judged on next-state values so
  // that out_valid stays a plain register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_head_valid  <= 1'b0;
      beat_spare_valid <= 1'b0;
      records_ahead    <= 3'd0;
      out_valid        <= 1'b0;
      eg_ready         <= 1'b0;
    end else begin
      beat_head_valid  <= beat_head_valid_next;
      beat_spare_valid <= beat_spare_valid_next;
      records_ahead    <= records_ahead_next;
      out_valid        <= beat_head_valid_next && !(beat_head_next[2] && records_ahead_next == 3'd0);
      eg_ready         <= !beat_spare_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_head <= '0;
    end else if (!power_lost && (beat_take || !beat_head_valid) && (beat_spare_valid || beat_push)) begin
      beat_head <= beat_head_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_spare <= '0;
    end else if (beat_push && (beat_spare_valid || (beat_head_valid && !beat_take))) begin
      beat_spare <= beat_in;
    end
  end

  // TRANSFER EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_event   <= 1'b0;
      weak_event     <= 1'b0;
      record_counted <= 1'b0;
      end_event      <= 1'b0;
    end else begin
      record_event   <= record_taken;
      weak_event     <= record_taken && est_flags[0];
      record_counted <= record_taken && !power_lost;
      end_event      <= out_eob_taken;
    end
  end

  // ESTIMATE NEXT STATE
  always_comb begin
    record_head_valid_next  = est_valid;
    record_spare_valid_next = record_spare_valid;
    if (power_lost) begin
      record_head_valid_next  = 1'b0;
      record_spare_valid_next = 1'b0;
    end else if (record_taken || !est_valid) begin
      record_head_valid_next  = record_spare_valid || record_push;
      record_spare_valid_next = record_spare_valid && record_push;
    end else if (record_push) begin
      record_spare_valid_next = 1'b1;
    end
  end

  // ESTIMATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid          <= 1'b0;
      record_spare_valid <= 1'b0;
      er_ready           <= 1'b0;
    end else begin
      est_valid          <= record_head_valid_next;
      record_spare_valid <= record_spare_valid_next;
      er_ready           <= !record_spare_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_head <= '0;
    end else if (!power_lost && (record_taken || !est_valid)) begin
      if (record_spare_valid) begin
        record_head <= record_spare;
      end else if (record_push) begin
        record_head <= record_in;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_spare <= '0;
    end else if (record_push && (record_spare_valid || (est_valid && !record_taken))) begin
      record_spare <= record_in;
    end
  end

endmodule
