// Register file, counters and status of the estimator bank.
module bte_regs
  import bte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // ACCESS
  input  logic                 access_valid,
  input  logic                 access_we,
  input  logic [5:0]           access_addr,
  input  logic [15:0]          access_wdata,
  output logic [15:0]          read_data,

  // CONFIGURATION
  output logic                 power_on,
  output logic [CARRIERS-1:0]  carrier_enable,
  output logic [15:0]          drain_limit,
  output logic [15:0]          threshold,
  output logic [63:0]          uw_pattern,

  // STATUS
  input  logic [2:0]           power_state,
  input  logic                 pwr_good_sync,
  input  logic                 pwr_dn_ready,
  input  logic                 isolate,
  input  logic                 low_seen,
  input  logic [4:0]           bursts_in_flight,
  input  logic [BUFFERS-1:0]   buffer_busy,
  input  logic [CARRIERS*14-1:0] carrier_state,

  // COUNTER EVENTS
  input  logic                 event_burst,
  input  logic                 event_dropped,
  input  logic [1:0]           event_short,
  input  logic                 event_truncated,
  input  logic                 event_refused,
  input  logic [4:0]           event_lost,
  input  logic                 event_weak
);

  localparam int COUNTERS = 6;

  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_CTRL          = 6'h01;
  localparam logic [5:0] ADDR_STATUS        = 6'h02;
  localparam logic [5:0] ADDR_CARRIER_EN    = 6'h03;
  localparam logic [5:0] ADDR_DRAIN_LIMIT   = 6'h04;
  localparam logic [5:0] ADDR_THRESHOLD     = 6'h05;
  localparam logic [5:0] ADDR_BUFFER_STATUS = 6'h06;
  localparam logic [5:0] ADDR_UW            = 6'h08;
  localparam logic [5:0] ADDR_COUNTER       = 6'h10;
  localparam logic [5:0] ADDR_WEAK          = 6'h16;
  localparam logic [5:0] ADDR_CARRIER_STATE = 6'h20;

  localparam logic [15:0] BLOCK_ID = 16'hB7E1;

  logic                write;
  logic [15:0]         status;
  logic [15:0]         counter [COUNTERS];
  logic [15:0]         counter_next [COUNTERS];
  logic [4:0]          increment [COUNTERS];
  logic [COUNTERS-1:0] counter_clear;
  logic [15:0]         weak_count;
  logic [15:0]         weak_count_next;
  logic                weak_clear;

  assign write = access_valid && access_we;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_on       <= 1'b1;
      carrier_enable <= '0;
      drain_limit    <= 16'h0100;
      threshold      <= 16'h0000;
      uw_pattern     <= 64'd0;
    end else if (write) begin
      case (access_addr)
        ADDR_CTRL: begin
          power_on <= access_wdata[0];
        end
        ADDR_CARRIER_EN: begin
          carrier_enable <= access_wdata[CARRIERS-1:0];
        end
        ADDR_DRAIN_LIMIT: begin
          drain_limit <= access_wdata;
        end
        ADDR_THRESHOLD: begin
          threshold <= access_wdata;
        end
        ADDR_UW: begin
          uw_pattern[15:0] <= access_wdata;
        end
        ADDR_UW + 6'd1: begin
          uw_pattern[31:16] <= access_wdata;
        end
        ADDR_UW + 6'd2: begin
          uw_pattern[47:32] <= access_wdata;
        end
        ADDR_UW + 6'd3: begin
          uw_pattern[63:48] <= access_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // COUNTERS
  assign increment[0] = {4'd0, event_burst};
  assign increment[1] = {4'd0, event_dropped};
  assign increment[2] = {3'd0, event_short};
  assign increment[3] = {4'd0, event_truncated};
  assign increment[4] = {4'd0, event_refused};
  assign increment[5] = event_lost;

  // COUNTER CLEARS
  // The clear strobes are registered like the events, and a read returns the counter's next value,
  // so that the read and the clear of one access see the same events and none is lost between them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter_clear[index] <= write && access_addr == ADDR_COUNTER + 6'(index);
      end
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [16:0] sum;

    assign sum                 = (counter_clear[index] ? 17'd0 : {1'b0, counter[index]}) + {12'd0, increment[index]};
    assign counter_next[index] = sum[16] ? 16'hFFFF : sum[15:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= 16'd0;
      end else begin
        counter[index] <= counter_next[index];
      end
    end
  end

  // WEAK RECORD COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weak_clear <= 1'b0;
    end else begin
      weak_clear <= write && access_addr == ADDR_WEAK;
    end
  end

  logic [16:0] weak_sum;

  assign weak_sum        = (weak_clear ? 17'd0 : {1'b0, weak_count}) + {16'd0, event_weak};
  assign weak_count_next = weak_sum[16] ? 16'hFFFF : weak_sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weak_count <= 16'd0;
    end else begin
      weak_count <= weak_count_next;
    end
  end

  // READ BACK
  assign status = {3'd0, bursts_in_flight, 1'b0, low_seen, isolate, pwr_dn_ready, pwr_good_sync, power_state};

  always_comb begin
    read_data = 16'd0;
    case (access_addr)
      ADDR_ID: begin
        read_data = BLOCK_ID;
      end
      ADDR_CTRL: begin
        read_data = {15'd0, power_on};
      end
      ADDR_STATUS: begin
        read_data = status;
      end
      ADDR_CARRIER_EN: begin
        read_data = {{(16 - CARRIERS){1'b0}}, carrier_enable};
      end
      ADDR_DRAIN_LIMIT: begin
        read_data = drain_limit;
      end
      ADDR_THRESHOLD: begin
        read_data = threshold;
      end
      ADDR_BUFFER_STATUS: begin
        read_data = {{(16 - BUFFERS){1'b0}}, buffer_busy};
      end
      ADDR_UW: begin
        read_data = uw_pattern[15:0];
      end
      ADDR_UW + 6'd1: begin
        read_data = uw_pattern[31:16];
      end
      ADDR_UW + 6'd2: begin
        read_data = uw_pattern[47:32];
      end
      ADDR_UW + 6'd3: begin
        read_data = uw_pattern[63:48];
      end
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (access_addr == ADDR_COUNTER + 6'(index)) begin
            read_data = counter_next[index];
          end
        end
        if (access_addr == ADDR_WEAK) begin
          read_data = weak_count_next;
        end
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
          if (access_addr == ADDR_CARRIER_STATE + 6'(carrier)) begin
            read_data = {2'd0, carrier_state[carrier*14 +: 14]};
          end
        end
      end
    endcase
  end

endmodule
