// Ingress handshake: skid buffer, carrier and delimiter rules, buffer allocation and burst commands.
module bte_ingress
  import bte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // INGRESS PORT
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [31:0]            in_data,
  input  logic [2:0]             in_carrier,
  input  logic                   in_sob,
  input  logic                   in_eob,

  // CONTROL
  input  logic [CARRIERS-1:0]    carrier_enable,
  input  logic                   start_allowed,
  input  logic                   drain_close,
  input  logic                   ingress_open_next,
  input  logic                   power_lost,
  input  logic                   end_event,          // registered out_eob transfer

  // BUFFER STATUS, REGISTERED BEHIND THE CLAMPS
  input  logic [BUFFERS-1:0]     buf_free,
  input  logic [BUFFERS-1:0]     buf_write_ok,
  input  logic [BUFFERS-1:0]     buf_busy,

  // BURST COMMANDS
  output logic                   wr_valid,
  output logic [2:0]             wr_buffer,
  output logic                   wr_first,
  output logic                   wr_last,
  output logic [2:0]             wr_carrier,
  output logic [31:0]            wr_data,
  output logic                   close_valid,
  output logic [2:0]             close_buffer,

  // STATE AND EVENTS
  output logic [4:0]             bursts_in_flight,
  output logic                   bursts_idle,
  output logic [CARRIERS*14-1:0] carrier_state,
  output logic                   event_dropped,
  output logic                   event_refused,
  output logic [1:0]             event_short,
  output logic                   event_truncated,
  output logic [4:0]             event_lost
);

  localparam logic [9:0] FULL_BEATS   = 10'(BURST_WORDS);
  localparam logic [9:0] WINDOW_BEATS = 10'(WINDOW_WORDS);
  localparam int         RECENT       = 4;

  // SKID BUFFER
  logic        head_valid;
  logic [31:0] head_data;
  logic [2:0]  head_carrier;
  logic        head_sob;
  logic        head_eob;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic [2:0]  spare_carrier;
  logic        spare_sob;
  logic        spare_eob;
  logic        push;
  logic        head_move;
  logic        spare_valid_next;

  // DECISION STAGE
  logic [7:0]          enable_view;
  logic [CARRIERS-1:0] head_select;
  logic                beat_valid;
  logic [31:0]         beat_data;
  logic [2:0]          beat_carrier;
  logic [CARRIERS-1:0] beat_select;        // one-hot carrier, zero for tags 6 and 7
  logic                beat_enabled;
  logic                beat_sob;
  logic                beat_eob;
  logic                beat_take;

  // CARRIER TABLE
  logic [CARRIERS-1:0] table_open;
  logic [2:0]          table_buffer [CARRIERS];
  logic [9:0]          table_beats [CARRIERS];
  logic [CARRIERS-1:0] table_full;
  logic [CARRIERS-1:0] table_short;        // a close now drops the burst
  logic [CARRIERS-1:0] table_last_short;   // a last beat now leaves the burst short
  logic [CARRIERS-1:0] table_writable;
  logic [BUFFERS-1:0]  open_buffers;

  // ALLOCATION
  logic [BUFFERS-1:0]              open_mask;
  logic [RECENT-1:0][BUFFERS-1:0]  recent;
  logic [BUFFERS-1:0]              recent_mask;
  logic [BUFFERS-1:0]              shared_mask;
  logic [BUFFERS-1:0]              empty_mask;
  logic [BUFFERS-1:0]              free_mask;
  logic [BUFFERS-1:0]              alloc_select;
  logic                            alloc_valid;
  logic [2:0]                      alloc_buffer;

  // BACKGROUND CLOSES
  logic [CARRIERS-1:0] enable_held;
  logic [CARRIERS-1:0] background_request;
  logic [CARRIERS-1:0] background_pick;
  logic                background_valid;
  logic [2:0]          background_buffer;
  logic                background_short;

  // BEAT DECISION
  logic       entry_open;
  logic       entry_full;
  logic [2:0] entry_buffer;
  logic       entry_writable;
  logic       entry_short;
  logic       entry_last_short;
  logic       conflict;
  logic       beat_drop;
  logic       beat_refuse;
  logic       beat_start;
  logic       beat_overflow;
  logic       beat_write;
  logic       needs_close;
  logic       head_close;
  logic       head_write;
  logic [2:0] write_buffer;
  logic       close_next;
  logic [2:0] close_buffer_next;
  logic       close_short;
  logic       last_short;

  // BURSTS IN FLIGHT
  logic       event_start;
  logic       loss_seen;

  assign push      = in_valid && in_ready;
  assign head_move = head_valid && (beat_take || !beat_valid);

  // SKID BUFFER
  always_comb begin
    spare_valid_next = spare_valid;
    if (power_lost) begin
      spare_valid_next = 1'b0;
    end else if (head_move || !head_valid) begin
      spare_valid_next = spare_valid && push;
    end else if (push) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      in_ready    <= ingress_open_next && !spare_valid_next;
      if (power_lost) begin
        head_valid <= 1'b0;
      end else if (head_move || !head_valid) begin
        head_valid <= spare_valid || push;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data    <= 32'd0;
      head_carrier <= 3'd0;
      head_sob     <= 1'b0;
      head_eob     <= 1'b0;
    end else if (head_move || !head_valid) begin
      if (spare_valid) begin
        head_data    <= spare_data;
        head_carrier <= spare_carrier;
        head_sob     <= spare_sob;
        head_eob     <= spare_eob;
      end else if (push) begin
        head_data    <= in_data;
        head_carrier <= in_carrier;
        head_sob     <= in_sob;
        head_eob     <= in_eob;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data    <= 32'd0;
      spare_carrier <= 3'd0;
      spare_sob     <= 1'b0;
      spare_eob     <= 1'b0;
    end else if (push && (spare_valid || (head_valid && !head_move))) begin
      spare_data    <= in_data;
      spare_carrier <= in_carrier;
      spare_sob     <= in_sob;
      spare_eob     <= in_eob;
    end
  end

  // HEAD CLASSIFICATION
  // The enable is sampled as the beat leaves the head, and background closes use the enable one
  // cycle later, so that a beat at the head when its enable clears is still handled under the old one.
  assign enable_view = 8'(carrier_enable);

  always_comb begin
    head_select = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      head_select[carrier] = head_carrier == 3'(carrier);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (power_lost) begin
      beat_valid <= 1'b0;
    end else if (beat_take || !beat_valid) begin
      beat_valid <= head_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data    <= 32'd0;
      beat_carrier <= 3'd0;
      beat_select  <= '0;
      beat_enabled <= 1'b0;
      beat_sob     <= 1'b0;
      beat_eob     <= 1'b0;
    end else if (head_move) begin
      beat_data    <= head_data;
      beat_carrier <= head_carrier;
      beat_select  <= head_select;
      beat_enabled <= enable_view[head_carrier];
      beat_sob     <= head_sob;
      beat_eob     <= head_eob;
    end
  end

  // TABLE FLAGS
  always_comb begin
    open_buffers = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      table_full[carrier]       = table_beats[carrier] == FULL_BEATS;
      table_short[carrier]      = table_beats[carrier] < WINDOW_BEATS;
      table_last_short[carrier] = table_beats[carrier] < WINDOW_BEATS - 10'd1;
      table_writable[carrier]   = buf_write_ok[table_buffer[carrier]];
      if (table_open[carrier]) begin
        open_buffers[table_buffer[carrier]] = 1'b1;
      end
    end
  end

  // ALLOCATION
  // Status shows a first write four cycles after its decision, so buffers opened in the last four
  // cycles stay masked. The open mask lags the table by a cycle, which the same window covers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_mask <= '0;
      recent    <= '0;
    end else if (power_lost) begin
      open_mask <= '0;
      recent    <= '0;
    end else begin
      open_mask <= open_buffers;
      recent    <= {recent[RECENT-2:0], (head_write && beat_start) ? alloc_select : BUFFERS'(0)};
    end
  end

  always_comb begin
    recent_mask = '0;
    for (int age = 0; age < RECENT; age++) begin
      recent_mask = recent_mask | recent[age];
    end
  end

  // A buffer whose older burst is still leaving is taken only when no buffer is empty, because its writes
  // wait on that burst's reads and so on the detector.
  assign shared_mask  = buf_free & ~open_mask & ~recent_mask;
  assign empty_mask   = shared_mask & ~buf_busy;
  assign free_mask    = (empty_mask != '0) ? empty_mask : shared_mask;
  assign alloc_select = free_mask & (~free_mask + BUFFERS'(1));
  assign alloc_valid  = free_mask != '0;

  always_comb begin
    alloc_buffer = 3'd0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      alloc_buffer = alloc_buffer | (3'(buffer) & {3{alloc_select[buffer]}});
    end
  end

  // BACKGROUND CLOSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_held <= '0;
    end else begin
      enable_held <= carrier_enable;
    end
  end

  assign background_request = table_open & (~enable_held | {CARRIERS{drain_close}});
  assign background_pick    = background_request & (~background_request + CARRIERS'(1));
  assign background_valid   = background_request != '0;

  always_comb begin
    background_buffer = 3'd0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      background_buffer = background_buffer | (table_buffer[carrier] & {3{background_pick[carrier]}});
    end
  end

  assign background_short = (background_pick & table_short) != '0;

  // ENTRY OF THE BEAT'S CARRIER
  always_comb begin
    entry_buffer = 3'd0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      entry_buffer = entry_buffer | (table_buffer[carrier] & {3{beat_select[carrier]}});
    end
  end

  assign entry_open       = (beat_select & table_open) != '0;
  assign entry_full       = (beat_select & table_full) != '0;
  assign entry_writable   = (beat_select & table_writable) != '0;
  assign entry_short      = (beat_select & table_short) != '0;
  assign entry_last_short = (beat_select & table_last_short) != '0;
  assign conflict         = (beat_select & background_pick) != '0;

  // BEAT DECISION
  assign beat_drop     = !beat_enabled || (!beat_sob && !entry_open);
  assign beat_refuse   = beat_enabled && beat_sob && !start_allowed;
  assign beat_start    = beat_enabled && beat_sob && start_allowed;
  assign beat_overflow = beat_enabled && !beat_sob && entry_open && entry_full;
  assign beat_write    = beat_enabled && !beat_sob && entry_open && !entry_full;
  assign needs_close   = (beat_enabled && beat_sob && entry_open) || beat_overflow;

  // One close leaves per cycle and background closes take it first, so a beat that needs
  // the close waits. A write also waits while its own carrier is being closed. A loss of
  // pwr_good is applied at the registers, to keep it off the front of this logic.
  always_comb begin
    beat_take = 1'b0;
    if (beat_valid) begin
      if (needs_close && background_valid) begin
        beat_take = 1'b0;
      end else if (beat_drop || beat_refuse || beat_overflow) begin
        beat_take = 1'b1;
      end else if (beat_start) begin
        beat_take = alloc_valid;
      end else if (beat_write) begin
        beat_take = entry_writable && !conflict;
      end
    end
  end

  assign head_close        = beat_take && needs_close;
  assign head_write        = beat_take && (beat_start || beat_write);
  assign write_buffer      = beat_start ? alloc_buffer : entry_buffer;
  assign close_next        = background_valid || head_close;
  assign close_buffer_next = background_valid ? background_buffer : entry_buffer;

  // CLOSE OUTCOMES
  assign close_short = background_valid ? background_short : head_close && entry_short;
  assign last_short  = head_write && beat_eob && (beat_start || entry_last_short);

  // COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid    <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      wr_valid    <= head_write && !power_lost;
      close_valid <= close_next && !power_lost;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_buffer  <= 3'd0;
      wr_first   <= 1'b0;
      wr_last    <= 1'b0;
      wr_carrier <= 3'd0;
      wr_data    <= 32'd0;
    end else if (head_write) begin
      wr_buffer  <= write_buffer;
      wr_first   <= beat_start;
      wr_last    <= beat_eob;
      wr_carrier <= beat_carrier;
      wr_data    <= beat_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_buffer <= 3'd0;
    end else if (close_next) begin
      close_buffer <= close_buffer_next;
    end
  end

  // CARRIER TABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_open <= '0;
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        table_buffer[carrier] <= 3'd0;
        table_beats[carrier]  <= 10'd0;
      end
    end else begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        if (power_lost || background_pick[carrier]) begin
          table_open[carrier]   <= 1'b0;
          table_buffer[carrier] <= 3'd0;
          table_beats[carrier]  <= 10'd0;
        end else if (beat_take && beat_select[carrier]) begin
          if (head_write && !beat_eob) begin
            table_open[carrier]   <= 1'b1;
            table_buffer[carrier] <= write_buffer;
            table_beats[carrier]  <= beat_start ? 10'd1 : table_beats[carrier] + 10'd1;
          end else if (head_write || head_close) begin
            table_open[carrier]   <= 1'b0;
            table_buffer[carrier] <= 3'd0;
            table_beats[carrier]  <= 10'd0;
          end
        end
      end
    end
  end

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_state
    assign carrier_state[carrier*14 +: 14] = {table_beats[carrier], table_buffer[carrier], table_open[carrier]};
  end

  // COUNTER EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_start     <= 1'b0;
      event_dropped   <= 1'b0;
      event_refused   <= 1'b0;
      event_short     <= 2'd0;
      event_truncated <= 1'b0;
    end else begin
      event_start     <= head_write && beat_start && !power_lost;
      event_dropped   <= beat_take && (beat_drop || beat_overflow) && !power_lost;
      event_refused   <= beat_take && beat_refuse && !power_lost;
      event_short     <= power_lost ? 2'd0 : 2'(close_short) + 2'(last_short);
      event_truncated <= close_next && !close_short && !power_lost;
    end
  end

  // BURSTS IN FLIGHT
  // The count follows the registered events. On a loss of pwr_good it is taken a cycle later,
  // once the events of the loss cycle have been registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_seen        <= 1'b0;
      bursts_in_flight <= 5'd0;
      event_lost       <= 5'd0;
    end else begin
      loss_seen <= power_lost;
      if (loss_seen) begin
        bursts_in_flight <= 5'd0;
        event_lost       <= bursts_in_flight - 5'(end_event);
      end else begin
        bursts_in_flight <= bursts_in_flight + 5'(event_start) - 5'(event_short) - 5'(end_event);
        event_lost       <= 5'd0;
      end
    end
  end

  // A start decided in the last cycle of ON is counted two cycles later, so the drain waits for it.
  assign bursts_idle = bursts_in_flight == 5'd0 && !event_start;

endmodule
