// Ischia-FRE top level. Fragments are written to the linked buffer by fre_ingress, their
// descriptors go to one of four slices, and completion records come back through the
// clamps to fre_cplq, which feeds the chain walker in fre_egress.
module fre_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire         in_first,
  input  wire [255:0] in_data,
  input  wire [7:0]   in_tunnel,
  input  wire [15:0]  in_frag_id,
  input  wire [12:0]  in_offset,
  input  wire [11:0]  in_length,
  input  wire         in_last,
  output wire         out_valid,
  input  wire         out_ready,
  output wire [255:0] out_data,
  output wire         out_first,
  output wire         out_end,
  output wire [5:0]   out_bytes,
  output wire         out_punt,
  output wire [2:0]   out_reason,
  output wire [7:0]   out_tunnel,
  output wire [15:0]  out_frag_id,
  output wire [12:0]  out_offset,
  output wire [11:0]  out_length,
  output wire         out_last,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire         pwr_off_req,
  output wire         pwr_off_ack,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  `include "fre_config.vh"

  localparam integer LO_WIDTH = 206;

  // Core reset
  wire core_rst_n;

  fre_rst_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Ingress to buffer and dispatch
  wire wr_valid;
  wire wr_first;
  wire [255:0] wr_data;
  wire wr_ready;
  wire [9:0] wr_cell;
  wire ds_valid;
  wire ds_ready;
  wire [2:0] ds_reason;
  wire [1:0] ds_slice;
  wire [SLOT_BITS-1:0] ds_slot;
  wire [7:0] ds_tunnel;
  wire [15:0] ds_frag_id;
  wire [12:0] ds_offset;
  wire [11:0] ds_length;
  wire ds_last;
  wire [9:0] ds_head;
  wire evt_frag_in;
  wire evt_drop_beat;

  fre_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_first      (in_first),
    .in_data       (in_data),
    .in_tunnel     (in_tunnel),
    .in_frag_id    (in_frag_id),
    .in_offset     (in_offset),
    .in_length     (in_length),
    .in_last       (in_last),
    .wr_valid      (wr_valid),
    .wr_first      (wr_first),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .wr_cell       (wr_cell),
    .ds_valid      (ds_valid),
    .ds_ready      (ds_ready),
    .ds_reason     (ds_reason),
    .ds_slice      (ds_slice),
    .ds_slot       (ds_slot),
    .ds_tunnel     (ds_tunnel),
    .ds_frag_id    (ds_frag_id),
    .ds_offset     (ds_offset),
    .ds_length     (ds_length),
    .ds_last       (ds_last),
    .ds_head       (ds_head),
    .evt_frag_in   (evt_frag_in),
    .evt_drop_beat (evt_drop_beat)
  );

  // Buffer manager and egress
  wire rd_now;
  wire rd_on_pop;
  wire [9:0] rd_cell;
  wire [255:0] rd_data;
  wire [9:0] rd_next;
  wire ret_add_valid;
  wire [10:0] ret_add_cells;
  wire pressure;
  wire [10:0] free_cells;

  fre_bufmgr u_bufmgr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_first      (wr_first),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .wr_cell       (wr_cell),
    .rd_now        (rd_now),
    .rd_on_pop     (rd_on_pop),
    .out_ready     (out_ready),
    .rd_cell       (rd_cell),
    .rd_data       (rd_data),
    .rd_next       (rd_next),
    .ret_add_valid (ret_add_valid),
    .ret_add_cells (ret_add_cells),
    .pressure      (pressure),
    .free_cells    (free_cells)
  );

  // Power sequencer
  wire punt_all;
  wire expire_all;
  wire slice_rst_n;
  wire iso_en;
  wire iso_n;
  wire [2:0] pwr_state;
  wire dsp_quiet;
  wire cplq_busy;
  wire [3:0] slice_ready;
  wire [3:0] slice_idle;

  fre_pwrctl u_pwrctl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .pwr_off_req   (pwr_off_req),
    .pwr_off_ack   (pwr_off_ack),
    .slice_ready   (slice_ready),
    .slice_idle    (slice_idle),
    .dsp_quiet     (dsp_quiet),
    .cplq_busy     (cplq_busy),
    .iso_en        (iso_en),
    .iso_n         (iso_n),
    .slice_rst_n   (slice_rst_n),
    .punt_all      (punt_all),
    .expire_all    (expire_all),
    .pwr_state     (pwr_state)
  );

  // Dispatch to the slices
  wire [3:0] dsp_valid;
  wire [4*SLOT_BITS-1:0] dsp_slot;
  wire [31:0] dsp_tunnel;
  wire [63:0] dsp_frag_id;
  wire [31:0] dsp_offset;
  wire [47:0] dsp_length;
  wire [3:0] dsp_last;
  wire [39:0] dsp_head;
  wire [3:0] dsp_credit;
  wire pnt_valid;
  wire pnt_ready;
  wire [2:0] pnt_reason;
  wire [7:0] pnt_tunnel;
  wire [15:0] pnt_frag_id;
  wire [12:0] pnt_offset;
  wire [11:0] pnt_length;
  wire pnt_last;
  wire [9:0] pnt_head;

  fre_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ds_valid      (ds_valid),
    .ds_ready      (ds_ready),
    .ds_reason     (ds_reason),
    .ds_slice      (ds_slice),
    .ds_slot       (ds_slot),
    .ds_tunnel     (ds_tunnel),
    .ds_frag_id    (ds_frag_id),
    .ds_offset     (ds_offset),
    .ds_length     (ds_length),
    .ds_last       (ds_last),
    .ds_head       (ds_head),
    .punt_all      (punt_all),
    .slice_rst_n   (slice_rst_n),
    .dsp_valid     (dsp_valid),
    .dsp_slot      (dsp_slot),
    .dsp_tunnel    (dsp_tunnel),
    .dsp_frag_id   (dsp_frag_id),
    .dsp_offset    (dsp_offset),
    .dsp_length    (dsp_length),
    .dsp_last      (dsp_last),
    .dsp_head      (dsp_head),
    .dsp_credit    (dsp_credit),
    .pnt_valid     (pnt_valid),
    .pnt_ready     (pnt_ready),
    .pnt_reason    (pnt_reason),
    .pnt_tunnel    (pnt_tunnel),
    .pnt_frag_id   (pnt_frag_id),
    .pnt_offset    (pnt_offset),
    .pnt_length    (pnt_length),
    .pnt_last      (pnt_last),
    .pnt_head      (pnt_head),
    .dsp_quiet     (dsp_quiet)
  );

  // Registers and timer
  wire rq_valid;
  wire rq_write;
  wire [7:0] rq_addr;
  wire [31:0] rq_wdata;
  wire rs_valid;
  wire [31:0] rs_rdata;
  wire tick;
  wire [2:0] timeout_ticks;
  wire evt_frame;
  wire evt_punt;
  wire evt_expire;

  fre_regport u_regport (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .rq_valid      (rq_valid),
    .rq_write      (rq_write),
    .rq_addr       (rq_addr),
    .rq_wdata      (rq_wdata),
    .rs_valid      (rs_valid),
    .rs_rdata      (rs_rdata)
  );

  fre_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rq_valid      (rq_valid),
    .rq_write      (rq_write),
    .rq_addr       (rq_addr),
    .rq_wdata      (rq_wdata),
    .rs_valid      (rs_valid),
    .rs_rdata      (rs_rdata),
    .evt_frag_in   (evt_frag_in),
    .evt_drop_beat (evt_drop_beat),
    .evt_frame     (evt_frame),
    .evt_punt      (evt_punt),
    .evt_expire    (evt_expire),
    .pwr_state     (pwr_state),
    .iso_on        (iso_en),
    .pwr_off_ack   (pwr_off_ack),
    .slice_ready   (slice_ready),
    .free_cells    (free_cells),
    .tick          (tick),
    .timeout_ticks (timeout_ticks)
  );

  // Pressure passes
  wire [3:0] pressure_done;
  wire pressure_step;

  fre_passctl u_passctl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pressure      (pressure),
    .tick          (tick),
    .pressure_done (pressure_done),
    .pressure_step (pressure_step)
  );

  // Completion queue and egress
  wire [3:0] cpl_valid;
  wire [3:0] cpl_punt;
  wire [11:0] cpl_reason;
  wire [31:0] cpl_tunnel;
  wire [63:0] cpl_frag_id;
  wire [47:0] cpl_total;
  wire [11:0] cpl_count;
  wire [619:0] cpl_desc;
  wire [3:0] cpl_credit;
  wire job_valid;
  wire job_ready;
  wire job_punt;
  wire [2:0] job_reason;
  wire [7:0] job_tunnel;
  wire [15:0] job_frag_id;
  wire [12:0] job_offset;
  wire [11:0] job_length;
  wire job_last;
  wire [2:0] job_count;
  wire [123:0] job_desc;

  fre_cplq u_cplq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .cpl_valid     (cpl_valid),
    .cpl_punt      (cpl_punt),
    .cpl_reason    (cpl_reason),
    .cpl_tunnel    (cpl_tunnel),
    .cpl_frag_id   (cpl_frag_id),
    .cpl_total     (cpl_total),
    .cpl_count     (cpl_count),
    .cpl_desc      (cpl_desc),
    .cpl_credit    (cpl_credit),
    .pnt_valid     (pnt_valid),
    .pnt_ready     (pnt_ready),
    .pnt_reason    (pnt_reason),
    .pnt_tunnel    (pnt_tunnel),
    .pnt_frag_id   (pnt_frag_id),
    .pnt_offset    (pnt_offset),
    .pnt_length    (pnt_length),
    .pnt_last      (pnt_last),
    .pnt_head      (pnt_head),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_punt      (job_punt),
    .job_reason    (job_reason),
    .job_tunnel    (job_tunnel),
    .job_frag_id   (job_frag_id),
    .job_offset    (job_offset),
    .job_length    (job_length),
    .job_last      (job_last),
    .job_count     (job_count),
    .job_desc      (job_desc),
    .ret_add_valid (ret_add_valid),
    .ret_add_cells (ret_add_cells),
    .slice_busy    (cplq_busy),
    .evt_expire    (evt_expire)
  );

  fre_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_punt      (job_punt),
    .job_reason    (job_reason),
    .job_tunnel    (job_tunnel),
    .job_frag_id   (job_frag_id),
    .job_offset    (job_offset),
    .job_length    (job_length),
    .job_last      (job_last),
    .job_count     (job_count),
    .job_desc      (job_desc),
    .rd_now        (rd_now),
    .rd_on_pop     (rd_on_pop),
    .rd_cell       (rd_cell),
    .rd_data       (rd_data),
    .rd_next       (rd_next),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_end       (out_end),
    .out_bytes     (out_bytes),
    .out_punt      (out_punt),
    .out_reason    (out_reason),
    .out_tunnel    (out_tunnel),
    .out_frag_id   (out_frag_id),
    .out_offset    (out_offset),
    .out_length    (out_length),
    .out_last      (out_last),
    .evt_frame     (evt_frame),
    .evt_punt      (evt_punt)
  );

  // Slices and their clamps
  // Chains 4s to 4s + 3 end in slice s
  wire [3:0] s0_scan_clamped;
  wire [3:0] s1_scan_clamped;
  wire [3:0] s2_scan_clamped;
  wire [3:0] s3_scan_clamped;

  assign scan_out = {s3_scan_clamped, s2_scan_clamped, s1_scan_clamped, s0_scan_clamped};

  wire [3:0]   s0_scan_out;
  wire         s0_dsp_credit;
  wire         s0_cpl_valid;
  wire         s0_cpl_punt;
  wire [2:0]   s0_cpl_reason;
  wire [7:0]   s0_cpl_tunnel;
  wire [15:0]  s0_cpl_frag_id;
  wire [11:0]  s0_cpl_total;
  wire [2:0]   s0_cpl_count;
  wire [154:0] s0_cpl_desc;
  wire         s0_slice_ready;
  wire         s0_slice_idle;
  wire         s0_pressure_done;

  fre_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (s0_scan_out),
    .dsp_valid     (dsp_valid[0]),
    .dsp_slot      (dsp_slot[0*SLOT_BITS +: SLOT_BITS]),
    .dsp_tunnel    (dsp_tunnel[7:0]),
    .dsp_frag_id   (dsp_frag_id[15:0]),
    .dsp_offset    (dsp_offset[7:0]),
    .dsp_length    (dsp_length[11:0]),
    .dsp_last      (dsp_last[0]),
    .dsp_head      (dsp_head[9:0]),
    .dsp_credit    (s0_dsp_credit),
    .cpl_valid     (s0_cpl_valid),
    .cpl_punt      (s0_cpl_punt),
    .cpl_reason    (s0_cpl_reason),
    .cpl_tunnel    (s0_cpl_tunnel),
    .cpl_frag_id   (s0_cpl_frag_id),
    .cpl_total     (s0_cpl_total),
    .cpl_count     (s0_cpl_count),
    .cpl_desc      (s0_cpl_desc),
    .cpl_credit    (cpl_credit[0]),
    .tick          (tick),
    .timeout_ticks (timeout_ticks),
    .pressure      (pressure),
    .pressure_step (pressure_step),
    .pressure_done (s0_pressure_done),
    .expire_all    (expire_all),
    .slice_ready   (s0_slice_ready),
    .slice_idle    (s0_slice_idle)
  );

  fre_iso #(
    .LO_WIDTH (LO_WIDTH),
    .HI_WIDTH (1)
  ) u_iso0 (
    .iso_en (iso_en),
    .iso_n  (iso_n),
    .lo_in  ({s0_pressure_done, s0_slice_ready, s0_cpl_desc, s0_cpl_count, s0_cpl_total, s0_cpl_frag_id, s0_cpl_tunnel,
              s0_cpl_reason, s0_cpl_punt, s0_cpl_valid, s0_dsp_credit, s0_scan_out}),
    .lo_out ({pressure_done[0], slice_ready[0], cpl_desc[154:0], cpl_count[2:0], cpl_total[11:0],
              cpl_frag_id[15:0], cpl_tunnel[7:0], cpl_reason[2:0], cpl_punt[0],
              cpl_valid[0], dsp_credit[0], s0_scan_clamped}),
    .hi_in  (s0_slice_idle),
    .hi_out (slice_idle[0])
  );

  wire [3:0]   s1_scan_out;
  wire         s1_dsp_credit;
  wire         s1_cpl_valid;
  wire         s1_cpl_punt;
  wire [2:0]   s1_cpl_reason;
  wire [7:0]   s1_cpl_tunnel;
  wire [15:0]  s1_cpl_frag_id;
  wire [11:0]  s1_cpl_total;
  wire [2:0]   s1_cpl_count;
  wire [154:0] s1_cpl_desc;
  wire         s1_slice_ready;
  wire         s1_slice_idle;
  wire         s1_pressure_done;

  fre_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (s1_scan_out),
    .dsp_valid     (dsp_valid[1]),
    .dsp_slot      (dsp_slot[1*SLOT_BITS +: SLOT_BITS]),
    .dsp_tunnel    (dsp_tunnel[15:8]),
    .dsp_frag_id   (dsp_frag_id[31:16]),
    .dsp_offset    (dsp_offset[15:8]),
    .dsp_length    (dsp_length[23:12]),
    .dsp_last      (dsp_last[1]),
    .dsp_head      (dsp_head[19:10]),
    .dsp_credit    (s1_dsp_credit),
    .cpl_valid     (s1_cpl_valid),
    .cpl_punt      (s1_cpl_punt),
    .cpl_reason    (s1_cpl_reason),
    .cpl_tunnel    (s1_cpl_tunnel),
    .cpl_frag_id   (s1_cpl_frag_id),
    .cpl_total     (s1_cpl_total),
    .cpl_count     (s1_cpl_count),
    .cpl_desc      (s1_cpl_desc),
    .cpl_credit    (cpl_credit[1]),
    .tick          (tick),
    .timeout_ticks (timeout_ticks),
    .pressure      (pressure),
    .pressure_step (pressure_step),
    .pressure_done (s1_pressure_done),
    .expire_all    (expire_all),
    .slice_ready   (s1_slice_ready),
    .slice_idle    (s1_slice_idle)
  );

  fre_iso #(
    .LO_WIDTH (LO_WIDTH),
    .HI_WIDTH (1)
  ) u_iso1 (
    .iso_en (iso_en),
    .iso_n  (iso_n),
    .lo_in  ({s1_pressure_done, s1_slice_ready, s1_cpl_desc, s1_cpl_count, s1_cpl_total, s1_cpl_frag_id, s1_cpl_tunnel,
              s1_cpl_reason, s1_cpl_punt, s1_cpl_valid, s1_dsp_credit, s1_scan_out}),
    .lo_out ({pressure_done[1], slice_ready[1], cpl_desc[309:155], cpl_count[5:3], cpl_total[23:12],
              cpl_frag_id[31:16], cpl_tunnel[15:8], cpl_reason[5:3], cpl_punt[1],
              cpl_valid[1], dsp_credit[1], s1_scan_clamped}),
    .hi_in  (s1_slice_idle),
    .hi_out (slice_idle[1])
  );

  wire [3:0]   s2_scan_out;
  wire         s2_dsp_credit;
  wire         s2_cpl_valid;
  wire         s2_cpl_punt;
  wire [2:0]   s2_cpl_reason;
  wire [7:0]   s2_cpl_tunnel;
  wire [15:0]  s2_cpl_frag_id;
  wire [11:0]  s2_cpl_total;
  wire [2:0]   s2_cpl_count;
  wire [154:0] s2_cpl_desc;
  wire         s2_slice_ready;
  wire         s2_slice_idle;
  wire         s2_pressure_done;

  fre_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (s2_scan_out),
    .dsp_valid     (dsp_valid[2]),
    .dsp_slot      (dsp_slot[2*SLOT_BITS +: SLOT_BITS]),
    .dsp_tunnel    (dsp_tunnel[23:16]),
    .dsp_frag_id   (dsp_frag_id[47:32]),
    .dsp_offset    (dsp_offset[23:16]),
    .dsp_length    (dsp_length[35:24]),
    .dsp_last      (dsp_last[2]),
    .dsp_head      (dsp_head[29:20]),
    .dsp_credit    (s2_dsp_credit),
    .cpl_valid     (s2_cpl_valid),
    .cpl_punt      (s2_cpl_punt),
    .cpl_reason    (s2_cpl_reason),
    .cpl_tunnel    (s2_cpl_tunnel),
    .cpl_frag_id   (s2_cpl_frag_id),
    .cpl_total     (s2_cpl_total),
    .cpl_count     (s2_cpl_count),
    .cpl_desc      (s2_cpl_desc),
    .cpl_credit    (cpl_credit[2]),
    .tick          (tick),
    .timeout_ticks (timeout_ticks),
    .pressure      (pressure),
    .pressure_step (pressure_step),
    .pressure_done (s2_pressure_done),
    .expire_all    (expire_all),
    .slice_ready   (s2_slice_ready),
    .slice_idle    (s2_slice_idle)
  );

  fre_iso #(
    .LO_WIDTH (LO_WIDTH),
    .HI_WIDTH (1)
  ) u_iso2 (
    .iso_en (iso_en),
    .iso_n  (iso_n),
    .lo_in  ({s2_pressure_done, s2_slice_ready, s2_cpl_desc, s2_cpl_count, s2_cpl_total, s2_cpl_frag_id, s2_cpl_tunnel,
              s2_cpl_reason, s2_cpl_punt, s2_cpl_valid, s2_dsp_credit, s2_scan_out}),
    .lo_out ({pressure_done[2], slice_ready[2], cpl_desc[464:310], cpl_count[8:6], cpl_total[35:24],
              cpl_frag_id[47:32], cpl_tunnel[23:16], cpl_reason[8:6], cpl_punt[2],
              cpl_valid[2], dsp_credit[2], s2_scan_clamped}),
    .hi_in  (s2_slice_idle),
    .hi_out (slice_idle[2])
  );

  wire [3:0]   s3_scan_out;
  wire         s3_dsp_credit;
  wire         s3_cpl_valid;
  wire         s3_cpl_punt;
  wire [2:0]   s3_cpl_reason;
  wire [7:0]   s3_cpl_tunnel;
  wire [15:0]  s3_cpl_frag_id;
  wire [11:0]  s3_cpl_total;
  wire [2:0]   s3_cpl_count;
  wire [154:0] s3_cpl_desc;
  wire         s3_slice_ready;
  wire         s3_slice_idle;
  wire         s3_pressure_done;

  fre_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (s3_scan_out),
    .dsp_valid     (dsp_valid[3]),
    .dsp_slot      (dsp_slot[3*SLOT_BITS +: SLOT_BITS]),
    .dsp_tunnel    (dsp_tunnel[31:24]),
    .dsp_frag_id   (dsp_frag_id[63:48]),
    .dsp_offset    (dsp_offset[31:24]),
    .dsp_length    (dsp_length[47:36]),
    .dsp_last      (dsp_last[3]),
    .dsp_head      (dsp_head[39:30]),
    .dsp_credit    (s3_dsp_credit),
    .cpl_valid     (s3_cpl_valid),
    .cpl_punt      (s3_cpl_punt),
    .cpl_reason    (s3_cpl_reason),
    .cpl_tunnel    (s3_cpl_tunnel),
    .cpl_frag_id   (s3_cpl_frag_id),
    .cpl_total     (s3_cpl_total),
    .cpl_count     (s3_cpl_count),
    .cpl_desc      (s3_cpl_desc),
    .cpl_credit    (cpl_credit[3]),
    .tick          (tick),
    .timeout_ticks (timeout_ticks),
    .pressure      (pressure),
    .pressure_step (pressure_step),
    .pressure_done (s3_pressure_done),
    .expire_all    (expire_all),
    .slice_ready   (s3_slice_ready),
    .slice_idle    (s3_slice_idle)
  );

  fre_iso #(
    .LO_WIDTH (LO_WIDTH),
    .HI_WIDTH (1)
  ) u_iso3 (
    .iso_en (iso_en),
    .iso_n  (iso_n),
    .lo_in  ({s3_pressure_done, s3_slice_ready, s3_cpl_desc, s3_cpl_count, s3_cpl_total, s3_cpl_frag_id, s3_cpl_tunnel,
              s3_cpl_reason, s3_cpl_punt, s3_cpl_valid, s3_dsp_credit, s3_scan_out}),
    .lo_out ({pressure_done[3], slice_ready[3], cpl_desc[619:465], cpl_count[11:9], cpl_total[47:36],
              cpl_frag_id[63:48], cpl_tunnel[31:24], cpl_reason[11:9], cpl_punt[3],
              cpl_valid[3], dsp_credit[3], s3_scan_clamped}),
    .hi_in  (s3_slice_idle),
    .hi_out (slice_idle[3])
  );

endmodule
