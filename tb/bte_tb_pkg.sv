package bte_tb_pkg;

  // REGISTER MAP
  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_CTRL          = 6'h01;
  localparam logic [5:0] ADDR_STATUS        = 6'h02;
  localparam logic [5:0] ADDR_CARRIER_EN    = 6'h03;
  localparam logic [5:0] ADDR_DRAIN_LIMIT   = 6'h04;
  localparam logic [5:0] ADDR_THRESHOLD     = 6'h05;
  localparam logic [5:0] ADDR_BUFFER_STATUS = 6'h06;
  localparam logic [5:0] ADDR_UW_0          = 6'h08;
  localparam logic [5:0] ADDR_BURSTS        = 6'h10;
  localparam logic [5:0] ADDR_DROPPED_BEATS = 6'h11;
  localparam logic [5:0] ADDR_SHORT         = 6'h12;
  localparam logic [5:0] ADDR_TRUNCATED     = 6'h13;
  localparam logic [5:0] ADDR_REFUSED       = 6'h14;
  localparam logic [5:0] ADDR_LOST          = 6'h15;
  localparam logic [5:0] ADDR_WEAK          = 6'h16;
  localparam logic [5:0] ADDR_CARRIER_STATE = 6'h20;

  // COUNTERS, IN ADDRESS ORDER
  localparam int COUNTERS          = 7;
  localparam int COUNT_BURSTS      = 0;
  localparam int COUNT_DROPPED     = 1;
  localparam int COUNT_SHORT       = 2;
  localparam int COUNT_TRUNCATED   = 3;
  localparam int COUNT_REFUSED     = 4;
  localparam int COUNT_LOST        = 5;
  localparam int COUNT_WEAK        = 6;

  // RESET VALUES
  localparam logic [15:0] RESET_ID          = 16'hB7E1;
  localparam logic [15:0] RESET_CTRL        = 16'h0001;
  localparam logic [15:0] RESET_STATUS      = 16'h0060;
  localparam logic [15:0] RESET_DRAIN_LIMIT = 16'h0100;

  // POWER STATES
  localparam int STATE_OFF     = 0;
  localparam int STATE_RESTART = 1;
  localparam int STATE_ON      = 2;
  localparam int STATE_DRAIN   = 3;
  localparam int STATE_ISOLATE = 4;

  // BURSTS
  localparam int CARRIERS    = 6;
  localparam int BURST_WORDS = 512;
  localparam int WINDOW      = 34;

  function automatic logic [15:0] status_word(input int state, input bit power_good, input bit down_ready,
                                              input bit clamped, input bit seen_low, input int in_flight);
    logic [15:0] word;
    word       = '0;
    word[2:0]  = state[2:0];
    word[3]    = power_good;
    word[4]    = down_ready;
    word[5]    = clamped;
    word[6]    = seen_low;
    word[12:8] = in_flight[4:0];
    return word;
  endfunction

  function automatic bit is_mapped(input logic [5:0] address);
    return address <= ADDR_BUFFER_STATUS
        || (address >= ADDR_UW_0 && address <= ADDR_UW_0 + 6'd3)
        || (address >= ADDR_BURSTS && address <= ADDR_WEAK)
        || (address >= ADDR_CARRIER_STATE && address <= ADDR_CARRIER_STATE + 6'd5);
  endfunction

  function automatic bit is_counter(input logic [5:0] address);
    return address >= ADDR_BURSTS && address <= ADDR_WEAK;
  endfunction

  function automatic bit is_read_write(input logic [5:0] address);
    return address == ADDR_CTRL || address == ADDR_CARRIER_EN || address == ADDR_DRAIN_LIMIT
        || address == ADDR_THRESHOLD || (address >= ADDR_UW_0 && address <= ADDR_UW_0 + 6'd3);
  endfunction

  function automatic logic [15:0] reset_value(input logic [5:0] address);
    case (address)
      ADDR_ID:          return RESET_ID;
      ADDR_CTRL:        return RESET_CTRL;
      ADDR_STATUS:      return RESET_STATUS;
      ADDR_DRAIN_LIMIT: return RESET_DRAIN_LIMIT;
      default:          return 16'h0000;
    endcase
  endfunction

endpackage
