// The ingest without the reset of its zero-fill flag against the ingest as written
module ingest_fill_reset (
  input          clock,
  input          reset_n,
  input          ready_reset_n,
  input          flush_pending,
  input          flush_next,
  input          scan_enable,
  input          s_axis_tvalid,
  input  [127:0] s_axis_tdata,
  input  [2:0]   s_axis_tuser,
  input  [4:0]   rows_released,
  input          queue_full
);

  // The reset of s_axis_tready asserts ahead of the logic's reset in the
  // design. Here it is a free input of its own, shared by both copies.

  // The output FIFO's flush register, set by the same reset. Its next value is
  // left free, so every behaviour of the handshakes is covered.
  reg flush;

  always @(posedge clock or negedge reset_n)
    if (!reset_n)
      flush <= 1'b1;
    else
      flush <= flush_pending;

  // ingest and write stage, as written
  wire         ready_a;
  wire         push_a;
  wire [4:0]   push_floor_a;
  wire [2:0]   push_last_block_a;
  wire [1:0]   push_group_a;
  wire [3:0]   push_status_a;
  wire [3:0]   status_set_a;
  wire [15:0]  next_record_a;
  wire         beat_write_a;
  wire [127:0] beat_data_a;
  wire [5:0]   beat_step_a;
  wire [3:0]   beat_row_a;
  wire         write_busy_a;
  wire [71:0]  write_address_a;
  wire [255:0] write_data_a;
  wire [4:0]   rows_written_a;

  pelite_ingest u_ingest_a (
    .clock           (clock),
    .reset_n         (reset_n),
    .ready_reset_n   (ready_reset_n),
    .flush           (flush),
    .flush_next      (flush_next),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (ready_a),
    .rows_released   (rows_released),
    .queue_full      (queue_full),
    .push            (push_a),
    .push_floor      (push_floor_a),
    .push_last_block (push_last_block_a),
    .push_group      (push_group_a),
    .push_status     (push_status_a),
    .status_set      (status_set_a),
    .next_record     (next_record_a),
    .beat_write      (beat_write_a),
    .beat_data       (beat_data_a),
    .beat_step       (beat_step_a),
    .beat_row        (beat_row_a)
  );

  pelite_write_stage u_write_stage_a (
    .clock         (clock),
    .reset_n       (reset_n),
    .flush         (flush),
    .scan_enable   (scan_enable),
    .beat_write    (beat_write_a),
    .beat_data     (beat_data_a),
    .beat_step     (beat_step_a),
    .beat_row      (beat_row_a),
    .write_busy    (write_busy_a),
    .write_address (write_address_a),
    .write_data    (write_data_a),
    .rows_written  (rows_written_a)
  );

  // the same with filling never reset
  wire         ready_b;
  wire         push_b;
  wire [4:0]   push_floor_b;
  wire [2:0]   push_last_block_b;
  wire [1:0]   push_group_b;
  wire [3:0]   push_status_b;
  wire [3:0]   status_set_b;
  wire [15:0]  next_record_b;
  wire         beat_write_b;
  wire [127:0] beat_data_b;
  wire [5:0]   beat_step_b;
  wire [3:0]   beat_row_b;
  wire         write_busy_b;
  wire [71:0]  write_address_b;
  wire [255:0] write_data_b;
  wire [4:0]   rows_written_b;

  pelite_ingest_unreset u_ingest_b (
    .clock           (clock),
    .reset_n         (reset_n),
    .ready_reset_n   (ready_reset_n),
    .flush           (flush),
    .flush_next      (flush_next),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (ready_b),
    .rows_released   (rows_released),
    .queue_full      (queue_full),
    .push            (push_b),
    .push_floor      (push_floor_b),
    .push_last_block (push_last_block_b),
    .push_group      (push_group_b),
    .push_status     (push_status_b),
    .status_set      (status_set_b),
    .next_record     (next_record_b),
    .beat_write      (beat_write_b),
    .beat_data       (beat_data_b),
    .beat_step       (beat_step_b),
    .beat_row        (beat_row_b)
  );

  pelite_write_stage u_write_stage_b (
    .clock         (clock),
    .reset_n       (reset_n),
    .flush         (flush),
    .scan_enable   (scan_enable),
    .beat_write    (beat_write_b),
    .beat_data     (beat_data_b),
    .beat_step     (beat_step_b),
    .beat_row      (beat_row_b),
    .write_busy    (write_busy_b),
    .write_address (write_address_b),
    .write_data    (write_data_b),
    .rows_written  (rows_written_b)
  );

  // Everything that leaves the two units must agree. The bank wrappers
  // register the write data and address beside the SRAM whether or not they
  // write, so those only count in a write cycle.
  always @* begin
    assert (ready_a == ready_b);
    assert (push_a == push_b);
    assert (push_floor_a == push_floor_b);
    assert (push_last_block_a == push_last_block_b);
    assert (push_group_a == push_group_b);
    assert (push_status_a == push_status_b);
    assert (status_set_a == status_set_b);
    assert (next_record_a == next_record_b);
    assert (write_busy_a == write_busy_b);
    assert (rows_written_a == rows_written_b);
    if (write_busy_a) begin
      assert (write_address_a == write_address_b);
      assert (write_data_a == write_data_b);
    end
  end

endmodule
