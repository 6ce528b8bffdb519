module addax_mep #(
  parameter int LANES = 57
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        st_valid,
  input  logic [11:0] st_i,
  input  logic [11:0] st_q,
  input  logic [2:0]  st_decision,
  input  logic        st_seg_sync,
  input  logic        st_field_sync,
  input  logic        st_field_odd,

  input  logic        chain_in_active,
  input  logic        chain_in_valid,
  input  logic [31:0] chain_in_data,
  input  logic        chain_in_first,
  input  logic        chain_in_last,
  output logic        chain_in_ready,

  output logic        chain_out_active,
  output logic        chain_out_valid,
  output logic [31:0] chain_out_data,
  output logic        chain_out_first,
  output logic        chain_out_last,
  input  logic        chain_out_ready,

  input  logic        tb_pps_in,
  output logic        tb_pps_out,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [13:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [13:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic axi_side_rst_n;
  logic core_up_axi;
  logic axi_up_core;

  mep_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mep_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_side_rst_n)
  );

  // one distribution register per floorplan region, all released on the edge
  // after the synchronizer
  logic ring_rst_n;
  logic lanes_low_rst_n;
  logic lanes_high_rst_n;
  logic profile_rst_n;
  logic control_rst_n;
  logic history_rst_n;
  logic west_rst_n;
  logic east_rst_n;

  mep_reset_dist u_rst_ring (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  mep_reset_dist u_rst_lanes_low (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lanes_low_rst_n)
  );

  mep_reset_dist u_rst_lanes_high (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lanes_high_rst_n)
  );

  mep_reset_dist u_rst_profile (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (profile_rst_n)
  );

  mep_reset_dist u_rst_control (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (control_rst_n)
  );

  mep_reset_dist u_rst_history (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (history_rst_n)
  );

  mep_reset_dist u_rst_west (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (west_rst_n)
  );

  mep_reset_dist u_rst_east (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (east_rst_n)
  );

  // every region leaves reset on the same edge
  region_resets_together: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    ring_rst_n == lanes_low_rst_n && ring_rst_n == lanes_high_rst_n && ring_rst_n == profile_rst_n &&
    ring_rst_n == control_rst_n && ring_rst_n == history_rst_n && ring_rst_n == west_rst_n &&
    ring_rst_n == east_rst_n);

  // each reset seen in the other domain, used there as a synchronous clear;
  // the AXI side sees the core leave reset only once the control band has
  mep_sync u_core_up_sync (
    .clk   (axi_clk),
    .rst_n (axi_side_rst_n),
    .d     (control_rst_n),
    .q     (core_up_axi)
  );

  mep_sync u_axi_up_sync (
    .clk   (clk),
    .rst_n (control_rst_n),
    .d     (axi_side_rst_n),
    .q     (axi_up_core)
  );

  // timebase
  logic [31:0] tb_seconds;
  logic [26:0] tb_cycles;
  logic        tb_time_valid;
  logic        tb_load_pending;
  logic        seconds_load;
  logic [31:0] seconds_next;

  mep_timebase u_timebase (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .pps_in       (tb_pps_in),
    .pps_out      (tb_pps_out),
    .seconds_load (seconds_load),
    .seconds_next (seconds_next),
    .seconds      (tb_seconds),
    .cycles       (tb_cycles),
    .time_valid   (tb_time_valid),
    .load_pending (tb_load_pending)
  );

  // correlator: capture, ring, reference, scheduler, lanes, profile
  logic        pu_en;
  logic        pu_we;
  logic [8:0]  pu_addr;
  logic [63:0] pu_wdata;
  logic [63:0] pu_rdata;
  logic        pu_rvalid;
  logic        fld_ready;
  logic [31:0] fld_seconds;
  logic [26:0] fld_cycles;
  logic        fld_time_valid;
  logic        fld_overrun;
  logic        fld_contiguous;
  logic        fld_release;
  logic        overrun_event;
  logic        dropped_field_event;
  logic [15:0] segment_cycles;

  mep_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk                 (clk),
    .rst_ring_n          (ring_rst_n),
    .rst_lanes_low_n     (lanes_low_rst_n),
    .rst_lanes_high_n    (lanes_high_rst_n),
    .rst_profile_n       (profile_rst_n),
    .scan_en             (scan_en),
    .st_valid            (st_valid),
    .st_i                (st_i),
    .st_q                (st_q),
    .st_decision         (st_decision),
    .st_seg_sync         (st_seg_sync),
    .st_field_sync       (st_field_sync),
    .st_field_odd        (st_field_odd),
    .tb_seconds          (tb_seconds),
    .tb_cycles           (tb_cycles),
    .tb_time_valid       (tb_time_valid),
    .pu_en               (pu_en),
    .pu_we               (pu_we),
    .pu_addr             (pu_addr),
    .pu_wdata            (pu_wdata),
    .pu_rdata            (pu_rdata),
    .pu_rvalid           (pu_rvalid),
    .fld_ready           (fld_ready),
    .fld_seconds         (fld_seconds),
    .fld_cycles          (fld_cycles),
    .fld_time_valid      (fld_time_valid),
    .fld_overrun         (fld_overrun),
    .fld_contiguous      (fld_contiguous),
    .fld_release         (fld_release),
    .overrun_event       (overrun_event),
    .dropped_field_event (dropped_field_event),
    .segment_cycles      (segment_cycles)
  );

  // pursuit
  logic [8:0]  lag_lo;
  logic [8:0]  lag_hi;
  logic [63:0] threshold;
  logic        pt_valid;
  logic        pt_ready;
  logic [1:0]  pt_kind;
  logic [4:0]  pt_index;
  logic [13:0] pt_delay16;
  logic [31:0] pt_i;
  logic [31:0] pt_q;
  logic [63:0] pt_power;
  logic [5:0]  pt_count;
  logic [31:0] pt_seconds;
  logic [26:0] pt_cycles;
  logic        pt_time_valid;
  logic        pt_overrun;
  logic        pt_contiguous;

  mep_pursuit u_pursuit (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .scan_en        (scan_en),
    .lag_lo         (lag_lo),
    .lag_hi         (lag_hi),
    .threshold      (threshold),
    .fld_ready      (fld_ready),
    .fld_seconds    (fld_seconds),
    .fld_cycles     (fld_cycles),
    .fld_time_valid (fld_time_valid),
    .fld_overrun    (fld_overrun),
    .fld_contiguous (fld_contiguous),
    .fld_release    (fld_release),
    .pu_en          (pu_en),
    .pu_we          (pu_we),
    .pu_addr        (pu_addr),
    .pu_wdata       (pu_wdata),
    .pu_rdata       (pu_rdata),
    .pu_rvalid      (pu_rvalid),
    .pt_valid       (pt_valid),
    .pt_ready       (pt_ready),
    .pt_kind        (pt_kind),
    .pt_index       (pt_index),
    .pt_delay16     (pt_delay16),
    .pt_i           (pt_i),
    .pt_q           (pt_q),
    .pt_power       (pt_power),
    .pt_count       (pt_count),
    .pt_seconds     (pt_seconds),
    .pt_cycles      (pt_cycles),
    .pt_time_valid  (pt_time_valid),
    .pt_overrun     (pt_overrun),
    .pt_contiguous  (pt_contiguous)
  );

  // tracker
  logic [13:0] track_gate;
  logic        hw_en;
  logic [9:0]  hw_addr;
  logic [63:0] hw_data;
  logic [31:0] field_count;
  logic        rc_valid;
  logic [7:0]  rc_track;
  logic [4:0]  rc_echo;
  logic [6:0]  rc_field;
  logic        rc_time_valid;
  logic        rc_overrun;
  logic        rc_paired;
  logic [31:0] rc_seconds;
  logic [26:0] rc_cycles;
  logic [13:0] rc_delay16;
  logic [15:0] rc_amplitude;
  logic [15:0] rc_doppler;
  logic [15:0] rc_phase;
  logic [30:0] rc_power;

  mep_tracker u_tracker (
    .clk           (clk),
    .rst_n         (control_rst_n),
    .scan_en       (scan_en),
    .track_gate    (track_gate),
    .pt_valid      (pt_valid),
    .pt_ready      (pt_ready),
    .pt_kind       (pt_kind),
    .pt_index      (pt_index),
    .pt_delay16    (pt_delay16),
    .pt_i          (pt_i),
    .pt_q          (pt_q),
    .pt_power      (pt_power),
    .pt_count      (pt_count),
    .pt_seconds    (pt_seconds),
    .pt_cycles     (pt_cycles),
    .pt_time_valid (pt_time_valid),
    .pt_overrun    (pt_overrun),
    .pt_contiguous (pt_contiguous),
    .hw_en         (hw_en),
    .hw_addr       (hw_addr),
    .hw_data       (hw_data),
    .field_count   (field_count),
    .rc_valid      (rc_valid),
    .rc_track      (rc_track),
    .rc_echo       (rc_echo),
    .rc_field      (rc_field),
    .rc_time_valid (rc_time_valid),
    .rc_overrun    (rc_overrun),
    .rc_paired     (rc_paired),
    .rc_seconds    (rc_seconds),
    .rc_cycles     (rc_cycles),
    .rc_delay16    (rc_delay16),
    .rc_amplitude  (rc_amplitude),
    .rc_doppler    (rc_doppler),
    .rc_phase      (rc_phase),
    .rc_power      (rc_power)
  );

  // history
  logic        hr_req;
  logic [9:0]  hr_addr;
  logic        hr_ack;
  logic [63:0] hr_data;

  mep_history u_history (
    .clk     (clk),
    .rst_n   (history_rst_n),
    .scan_en (scan_en),
    .hw_en   (hw_en),
    .hw_addr (hw_addr),
    .hw_data (hw_data),
    .hr_req  (hr_req),
    .hr_addr (hr_addr),
    .hr_ack  (hr_ack),
    .hr_data (hr_data)
  );

  // records and chain merge
  logic [3:0]  slot;
  logic        loc_valid;
  logic        loc_ready;
  logic [31:0] loc_data;
  logic        loc_first;
  logic        loc_last;
  logic        dropped_record_event;

  mep_record u_record (
    .clk                  (clk),
    .rst_n                (control_rst_n),
    .slot                 (slot),
    .rc_valid             (rc_valid),
    .rc_track             (rc_track),
    .rc_echo              (rc_echo),
    .rc_field             (rc_field),
    .rc_time_valid        (rc_time_valid),
    .rc_overrun           (rc_overrun),
    .rc_paired            (rc_paired),
    .rc_seconds           (rc_seconds),
    .rc_cycles            (rc_cycles),
    .rc_delay16           (rc_delay16),
    .rc_amplitude         (rc_amplitude),
    .rc_doppler           (rc_doppler),
    .rc_phase             (rc_phase),
    .rc_power             (rc_power),
    .loc_valid            (loc_valid),
    .loc_ready            (loc_ready),
    .loc_data             (loc_data),
    .loc_first            (loc_first),
    .loc_last             (loc_last),
    .dropped_record_event (dropped_record_event)
  );

  mep_chain u_chain (
    .clk              (clk),
    .rst_n            (east_rst_n),
    .chain_in_active  (chain_in_active),
    .chain_in_valid   (chain_in_valid),
    .chain_in_data    (chain_in_data),
    .chain_in_first   (chain_in_first),
    .chain_in_last    (chain_in_last),
    .chain_in_ready   (chain_in_ready),
    .chain_out_active (chain_out_active),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_out_first  (chain_out_first),
    .chain_out_last   (chain_out_last),
    .chain_out_ready  (chain_out_ready),
    .loc_valid        (loc_valid),
    .loc_ready        (loc_ready),
    .loc_data         (loc_data),
    .loc_first        (loc_first),
    .loc_last         (loc_last)
  );

  // register handshake between the domains
  logic        req;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] rsp_rdata;

  mep_axi u_axi (
    .axi_clk       (axi_clk),
    .rst_n         (axi_side_rst_n),
    .core_up       (core_up_axi),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .rsp_rdata     (rsp_rdata)
  );

  mep_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (control_rst_n),
    .axi_up               (axi_up_core),
    .req                  (req),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack                  (ack),
    .rsp_rdata            (rsp_rdata),
    .slot                 (slot),
    .lag_lo               (lag_lo),
    .lag_hi               (lag_hi),
    .threshold            (threshold),
    .track_gate           (track_gate),
    .seconds_next         (seconds_next),
    .seconds_load         (seconds_load),
    .seconds              (tb_seconds),
    .time_valid           (tb_time_valid),
    .load_pending         (tb_load_pending),
    .pps                  (tb_pps_in),
    .field_count          (field_count),
    .overrun_event        (overrun_event),
    .dropped_field_event  (dropped_field_event),
    .dropped_record_event (dropped_record_event),
    .segment_cycles       (segment_cycles),
    .hr_req               (hr_req),
    .hr_addr              (hr_addr),
    .hr_ack               (hr_ack),
    .hr_data              (hr_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
