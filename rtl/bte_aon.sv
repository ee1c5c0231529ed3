// Always-on control of the estimator bank: register port, sequencer, ingress, port registers and clamps.
module bte_aon
  import bte_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_host,
  input  logic        rst_core_n,
  input  logic        rst_host_n,

  // INGRESS
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_carrier,
  input  logic        in_sob,
  input  logic        in_eob,

  // ESTIMATE
  output logic        est_valid,
  input  logic        est_ready,
  output logic [2:0]  est_carrier,
  output logic [3:0]  est_timing,
  output logic [2:0]  est_phase,
  output logic [15:0] est_metric,
  output logic [1:0]  est_flags,

  // EGRESS
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [2:0]  out_carrier,
  output logic        out_sob,
  output logic        out_eob,
  output logic        out_trunc,

  // REGISTER PORT
  input  logic        host_req,
  input  logic        host_we,
  input  logic [5:0]  host_addr,
  input  logic [15:0] host_wdata,
  output logic        host_ack,
  output logic [15:0] host_rdata,

  // POWER CONTROL
  input  logic        pwr_good,
  output logic        pwr_dn_ready,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [9:0]  scan_out,

  // SWITCHED DOMAIN CONTROL
  output logic        sw_clk,
  output logic        sw_rst_n,
  output logic [63:0] uw_pattern,
  output logic [15:0] threshold,

  // BURST COMMANDS
  output logic        wr_valid,
  output logic [2:0]  wr_buffer,
  output logic        wr_first,
  output logic        wr_last,
  output logic [2:0]  wr_carrier,
  output logic [31:0] wr_data,
  output logic        close_valid,
  output logic [2:0]  close_buffer,

  // FROM THE SWITCHED DOMAIN
  input  logic [7:0]  sw_buf_free,
  input  logic [7:0]  sw_buf_write_ok,
  input  logic [7:0]  sw_buf_busy,
  input  logic        sw_eg_valid,
  output logic        eg_ready,
  input  logic [31:0] sw_eg_data,
  input  logic [2:0]  sw_eg_carrier,
  input  logic        sw_eg_sob,
  input  logic        sw_eg_eob,
  input  logic        sw_eg_trunc,
  input  logic        sw_er_valid,
  output logic        er_ready,
  input  logic [2:0]  sw_er_carrier,
  input  logic [3:0]  sw_er_timing,
  input  logic [2:0]  sw_er_phase,
  input  logic [15:0] sw_er_metric,
  input  logic [1:0]  sw_er_flags,
  input  logic [7:0]  sw_scan_out
);

  // RESETS
  logic core_rst_n;
  logic host_rst_n;

  // REGISTER ACCESS
  logic        access_valid;
  logic        access_we;
  logic [5:0]  access_addr;
  logic [15:0] access_wdata;
  logic [15:0] read_data;

  // CONFIGURATION
  logic                power_on;
  logic [CARRIERS-1:0] carrier_enable;
  logic [15:0]         drain_limit;

  // SEQUENCER
  logic       pwr_good_sync;
  logic       low_seen;
  logic [2:0] power_state;
  logic       isolate;
  logic       clock_enable;
  logic       seq_sw_rst_n;
  logic       start_allowed;
  logic       drain_close;
  logic       ingress_open_next;
  logic       power_lost;
  logic       clamp_enable;

  // INGRESS STATE AND EVENTS
  logic [4:0]             bursts_in_flight;
  logic                   bursts_idle;
  logic [CARRIERS*14-1:0] carrier_state;
  logic                   event_dropped;
  logic                   event_refused;
  logic [1:0]             event_short;
  logic                   event_truncated;
  logic [4:0]             event_lost;
  logic                   record_event;
  logic                   weak_event;
  logic                   end_event;

  // CLAMPED NETS
  logic [7:0]  buf_free;
  logic [7:0]  buf_write_ok;
  logic [7:0]  buf_busy;
  logic        eg_valid;
  logic [31:0] eg_data;
  logic [2:0]  eg_carrier;
  logic        eg_sob;
  logic        eg_eob;
  logic        eg_trunc;
  logic        er_valid;
  logic [2:0]  er_carrier;
  logic [3:0]  er_timing;
  logic [2:0]  er_phase;
  logic [15:0] er_metric;
  logic [1:0]  er_flags;
  logic [7:0]  sw_scan_clamped;

  // BUFFER STATUS, REGISTERED
  logic [7:0]  buffer_free;
  logic [7:0]  buffer_write_ok;
  logic [7:0]  buffer_busy;

  // RESET SYNCHRONIZERS
  bte_reset_sync u_core_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  bte_reset_sync u_host_rst (
    .clk       (clk_host),
    .rst_in_n  (rst_host_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_n)
  );

  // REGISTER PORT
  bte_host_port u_host (
    .clk_host     (clk_host),
    .host_rst_n   (host_rst_n),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  // REGISTER FILE
  bte_regs u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .access_valid     (access_valid),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .read_data        (read_data),
    .power_on         (power_on),
    .carrier_enable   (carrier_enable),
    .drain_limit      (drain_limit),
    .threshold        (threshold),
    .uw_pattern       (uw_pattern),
    .power_state      (power_state),
    .pwr_good_sync    (pwr_good_sync),
    .pwr_dn_ready     (pwr_dn_ready),
    .isolate          (isolate),
    .low_seen         (low_seen),
    .bursts_in_flight (bursts_in_flight),
    .buffer_busy      (buffer_busy),
    .carrier_state    (carrier_state),
    .event_burst      (record_event),
    .event_dropped    (event_dropped),
    .event_short      (event_short),
    .event_truncated  (event_truncated),
    .event_refused    (event_refused),
    .event_lost       (event_lost),
    .event_weak       (weak_event)
  );

  // POWER SEQUENCER
  bte_power_seq u_seq (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .pwr_good          (pwr_good),
    .power_on          (power_on),
    .drain_limit       (drain_limit),
    .bursts_idle       (bursts_idle),
    .pwr_good_sync     (pwr_good_sync),
    .pwr_dn_ready      (pwr_dn_ready),
    .low_seen          (low_seen),
    .state             (power_state),
    .isolate           (isolate),
    .clock_enable      (clock_enable),
    .sw_rst_n          (seq_sw_rst_n),
    .start_allowed     (start_allowed),
    .drain_close       (drain_close),
    .ingress_open_next (ingress_open_next),
    .power_lost        (power_lost)
  );

  // SWITCHED CLOCK AND RESET
  // Test mode opens the clamps, runs the switched clock and holds the switched reset off,
  // so that scan reaches and observes the switched chains.
  assign clamp_enable = isolate && !test_mode;
  assign sw_rst_n     = seq_sw_rst_n || test_mode;

  bte_clock_gate u_sw_gate (
    .clk         (clk_core),
    .enable      (clock_enable || test_mode),
    .test_enable (scan_en),
    .gated_clk   (sw_clk)
  );

  // CLAMPS
  bte_clamp #(.WIDTH(8)) u_clamp_buf_free (
    .isolate (clamp_enable),
    .from_sw (sw_buf_free),
    .to_aon  (buf_free)
  );

  bte_clamp #(.WIDTH(8)) u_clamp_buf_write_ok (
    .isolate (clamp_enable),
    .from_sw (sw_buf_write_ok),
    .to_aon  (buf_write_ok)
  );

  bte_clamp #(.WIDTH(8)) u_clamp_buf_busy (
    .isolate (clamp_enable),
    .from_sw (sw_buf_busy),
    .to_aon  (buf_busy)
  );

  bte_clamp #(.WIDTH(39)) u_clamp_egress (
    .isolate (clamp_enable),
    .from_sw ({sw_eg_valid, sw_eg_data, sw_eg_carrier, sw_eg_sob, sw_eg_eob, sw_eg_trunc}),
    .to_aon  ({eg_valid, eg_data, eg_carrier, eg_sob, eg_eob, eg_trunc})
  );

  bte_clamp #(.WIDTH(29)) u_clamp_estimate (
    .isolate (clamp_enable),
    .from_sw ({sw_er_valid, sw_er_carrier, sw_er_timing, sw_er_phase, sw_er_metric, sw_er_flags}),
    .to_aon  ({er_valid, er_carrier, er_timing, er_phase, er_metric, er_flags})
  );

  bte_clamp #(.WIDTH(8)) u_clamp_scan (
    .isolate (clamp_enable),
    .from_sw (sw_scan_out),
    .to_aon  (sw_scan_clamped)
  );

  // BUFFER STATUS REGISTERS
  // Status is registered right behind its clamps, so that no path runs from the switched
  // domain's logic into the ingress decision.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_free     <= 8'd0;
      buffer_write_ok <= 8'd0;
      buffer_busy     <= 8'd0;
    end else begin
      buffer_free     <= buf_free;
      buffer_write_ok <= buf_write_ok;
      buffer_busy     <= buf_busy;
    end
  end

  // SCAN OUTPUTS
  // Chains end on data flops without reset, so every scan output is held low outside test mode to keep
  // the outputs known in functional operation. The flow stitches chains 8 and 9 into the tied inputs.
  bte_clamp #(.WIDTH(10)) u_scan_hold (
    .isolate (!test_mode),
    .from_sw ({2'b00, sw_scan_clamped}),
    .to_aon  (scan_out)
  );

  // INGRESS
  bte_ingress u_ingress (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_carrier        (in_carrier),
    .in_sob            (in_sob),
    .in_eob            (in_eob),
    .carrier_enable    (carrier_enable),
    .start_allowed     (start_allowed),
    .drain_close       (drain_close),
    .ingress_open_next (ingress_open_next),
    .power_lost        (power_lost),
    .end_event         (end_event),
    .buf_free          (buffer_free),
    .buf_write_ok      (buffer_write_ok),
    .buf_busy          (buffer_busy),
    .wr_valid          (wr_valid),
    .wr_buffer         (wr_buffer),
    .wr_first          (wr_first),
    .wr_last           (wr_last),
    .wr_carrier        (wr_carrier),
    .wr_data           (wr_data),
    .close_valid       (close_valid),
    .close_buffer      (close_buffer),
    .bursts_in_flight  (bursts_in_flight),
    .bursts_idle       (bursts_idle),
    .carrier_state     (carrier_state),
    .event_dropped     (event_dropped),
    .event_refused     (event_refused),
    .event_short       (event_short),
    .event_truncated   (event_truncated),
    .event_lost        (event_lost)
  );

  // PORT REGISTERS
  bte_out_port u_out (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .power_lost    (power_lost),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_carrier    (eg_carrier),
    .eg_sob        (eg_sob),
    .eg_eob        (eg_eob),
    .eg_trunc      (eg_trunc),
    .er_valid      (er_valid),
    .er_ready      (er_ready),
    .er_carrier    (er_carrier),
    .er_timing     (er_timing),
    .er_phase      (er_phase),
    .er_metric     (er_metric),
    .er_flags      (er_flags),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_carrier   (out_carrier),
    .out_sob       (out_sob),
    .out_eob       (out_eob),
    .out_trunc     (out_trunc),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_carrier   (est_carrier),
    .est_timing    (est_timing),
    .est_phase     (est_phase),
    .est_metric    (est_metric),
    .est_flags     (est_flags),
    .record_event  (record_event),
    .weak_event    (weak_event),
    .end_event     (end_event)
  );

endmodule
