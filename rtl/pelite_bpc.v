// Pelite-BPC bit-plane block compressor
module pelite_bpc #(
  parameter LANES = 3
) (
  input          clk_smp,
  input          scan_clk,
  input          clk_lnk,
  input          rst_smp_n,
  input          rst_lnk_n,
  input          test_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,

  input          s_axis_tvalid,
  input  [127:0] s_axis_tdata,
  input  [2:0]   s_axis_tuser,
  output         s_axis_tready,

  output         m_axis_tvalid,
  output [63:0]  m_axis_tdata,
  output         m_axis_tlast,
  input          m_axis_tready
);

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // clock roots and resets
  wire clock_smp;
  wire clock_lnk;
  wire reset_smp_n;
  wire port_reset_smp_n;
  wire reset_lnk_n;

  pelite_clock_select u_clock_select_smp (
    .clock          (clk_smp),
    .scan_clock     (scan_clk),
    .test_mode      (test_mode),
    .selected_clock (clock_smp)
  );

  pelite_clock_mux u_clock_mux_lnk (
    .clock       (clk_lnk),
    .scan_clock  (scan_clk),
    .test_mode   (test_mode),
    .muxed_clock (clock_lnk)
  );

  // rst_smp_n clears the smp side at a clk_smp edge, because the FIFO's write
  // pointer and entries are outside it and must stay whole; s_axis_tready
  // falls at once.
  pelite_reset_sync_edge u_reset_sync_smp (
    .clock          (clock_smp),
    .reset_n        (rst_smp_n),
    .test_mode      (test_mode),
    .synced_reset_n (reset_smp_n),
    .port_reset_n   (port_reset_smp_n)
  );

  pelite_reset_sync u_reset_sync_lnk (
    .clock          (clock_lnk),
    .reset_n        (rst_lnk_n),
    .test_mode      (test_mode),
    .synced_reset_n (reset_lnk_n)
  );

  // smp side
  wire         flush;
  wire         flush_next;

  wire         queue_full;
  wire         push;
  wire [4:0]   push_floor;
  wire [2:0]   push_last_block;
  wire [1:0]   push_group;
  wire [3:0]   push_status;
  wire [3:0]   status_set;
  wire [15:0]  next_record;

  wire         desc_valid;
  wire [4:0]   desc_floor;
  wire [3:0]   desc_blocks;
  wire [1:0]   desc_group;
  wire [15:0]  desc_record;
  wire [7:0]   desc_status;
  wire         desc_pop;

  wire         beat_write;
  wire [127:0] beat_data;
  wire [5:0]   beat_step;
  wire [3:0]   beat_row;

  wire         write_busy;
  wire [71:0]  write_address;
  wire [255:0] write_data;
  wire [4:0]   rows_written;
  wire [4:0]   rows_released;

  wire         read_enable;
  wire [8:0]   read_address;
  wire [255:0] read_data;

  wire [4:0]   fifo_free;
  wire         fifo_write;
  wire [1:0]   fifo_kind;
  wire [1:0]   fifo_half_valid;
  wire [127:0] fifo_data;

  pelite_ingest u_ingest (
    .clock           (clock_smp),
    .reset_n         (reset_smp_n),
    .ready_reset_n   (port_reset_smp_n),
    .flush           (flush),
    .flush_next      (flush_next),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (s_axis_tready),
    .rows_released   (rows_released),
    .queue_full      (queue_full),
    .push            (push),
    .push_floor      (push_floor),
    .push_last_block (push_last_block),
    .push_group      (push_group),
    .push_status     (push_status),
    .status_set      (status_set),
    .next_record     (next_record),
    .beat_write      (beat_write),
    .beat_data       (beat_data),
    .beat_step       (beat_step),
    .beat_row        (beat_row)
  );

  pelite_descriptor_queue u_descriptor_queue (
    .clock           (clock_smp),
    .reset_n         (reset_smp_n),
    .flush           (flush),
    .push            (push),
    .push_floor      (push_floor),
    .push_last_block (push_last_block),
    .push_group      (push_group),
    .push_status     (push_status),
    .status_set      (status_set),
    .next_record     (next_record),
    .full            (queue_full),
    .pop             (desc_pop),
    .head_valid      (desc_valid),
    .head_floor      (desc_floor),
    .head_blocks     (desc_blocks),
    .head_group      (desc_group),
    .head_record     (desc_record),
    .head_status     (desc_status)
  );

  pelite_write_stage u_write_stage (
    .clock         (clock_smp),
    .reset_n       (reset_smp_n),
    .flush         (flush),
    .scan_enable   (scan_en),
    .beat_write    (beat_write),
    .beat_data     (beat_data),
    .beat_step     (beat_step),
    .beat_row      (beat_row),
    .write_busy    (write_busy),
    .write_address (write_address),
    .write_data    (write_data),
    .rows_written  (rows_written)
  );

  pelite_bank_array u_bank_array (
    .clock         (clock_smp),
    .reset_n       (reset_smp_n),
    .test_mode     (test_mode),
    .write         (write_busy),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  pelite_coder #(
    .LANES (LANES)
  ) u_coder (
    .clk             (clock_smp),
    .rst_n           (reset_smp_n),
    .flush           (flush),
    .scan_en         (scan_en),
    .rows_written    (rows_written),
    .rows_released   (rows_released),
    .desc_valid      (desc_valid),
    .desc_floor      (desc_floor),
    .desc_blocks     (desc_blocks),
    .desc_group      (desc_group),
    .desc_record     (desc_record),
    .desc_status     (desc_status),
    .desc_pop        (desc_pop),
    .write_busy      (write_busy),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .fifo_free       (fifo_free),
    .fifo_write      (fifo_write),
    .fifo_kind       (fifo_kind),
    .fifo_half_valid (fifo_half_valid),
    .fifo_data       (fifo_data)
  );

  // output FIFO and framer
  wire         entry_ready;
  wire [1:0]   entry_kind;
  wire [1:0]   entry_half_valid;
  wire [127:0] entry_data;
  wire         entry_done;
  wire         flush_requested;
  wire         drained;

  pelite_output_fifo u_output_fifo (
    .clock_smp        (clock_smp),
    .reset_smp_n      (reset_smp_n),
    .scan_enable      (scan_en),
    .write            (fifo_write),
    .write_kind       (fifo_kind),
    .write_half_valid (fifo_half_valid),
    .write_data       (fifo_data),
    .free             (fifo_free),
    .smp_flush        (flush),
    .smp_flush_next   (flush_next),
    .clock_lnk        (clock_lnk),
    .reset_lnk_n      (reset_lnk_n),
    .entry_ready      (entry_ready),
    .entry_kind       (entry_kind),
    .entry_half_valid (entry_half_valid),
    .entry_data       (entry_data),
    .entry_done       (entry_done),
    .flush_requested  (flush_requested),
    .drained          (drained)
  );

  pelite_framer u_framer (
    .clock            (clock_lnk),
    .reset_n          (reset_lnk_n),
    .entry_ready      (entry_ready),
    .entry_kind       (entry_kind),
    .entry_half_valid (entry_half_valid),
    .entry_data       (entry_data),
    .entry_done       (entry_done),
    .flush_requested  (flush_requested),
    .drained          (drained),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready)
  );

endmodule
