// The coder as written, with free samples and a free link behind the output FIFO
module packer_first_room (
  input          clock,
  input          reset_n,
  input          flush_pending,
  input          scan_enable,
  input  [4:0]   rows_written,
  input          desc_valid,
  input  [4:0]   desc_floor,
  input  [2:0]   desc_last_block,
  input  [1:0]   desc_group,
  input  [15:0]  desc_record,
  input  [7:0]   desc_status,
  input          write_busy,
  input  [255:0] read_data,
  input  [4:0]   free_next
);

  // The output FIFO's flush register and free count. The link may read any
  // number of entries in a cycle, so the count may rise to 16 at any time. It
  // falls only by the coder's own write, or to zero as a flush starts.
  reg       flush;
  reg [4:0] fifo_free;

  wire fifo_write;

  always @(posedge clock or negedge reset_n)
    if (!reset_n)
      flush <= 1'b1;
    else
      flush <= flush_pending;

  always @(posedge clock or negedge reset_n)
    if (!reset_n)
      fifo_free <= 5'd0;
    else if (flush_pending)
      fifo_free <= 5'd0;
    else
      fifo_free <= free_next;

  always @* begin
    assume (free_next <= 5'd16);
    assume ({1'b0, free_next} + {5'd0, fifo_write} >= {1'b0, fifo_free});
  end

  // coder
  wire [4:0]   rows_released;
  wire         desc_pop;
  wire         read_enable;
  wire [8:0]   read_address;
  wire [1:0]   fifo_kind;
  wire [1:0]   fifo_half_valid;
  wire [127:0] fifo_data;

  pelite_coder u_coder (
    .clk             (clock),
    .rst_n           (reset_n),
    .flush           (flush),
    .scan_en         (scan_enable),
    .rows_written    (rows_written),
    .rows_released   (rows_released),
    .desc_valid      (desc_valid),
    .desc_floor      (desc_floor),
    .desc_blocks     ({1'b0, desc_last_block} + 4'd1),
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

  // Packer signals, connected by the proof script after flattening
  wire       step_valid;
  wire       step_first;
  wire [6:0] occupancy;
  wire       header_pending;

  // No block's first step waits behind more than 15 bytes while no data word
  // can leave. Flush cycles are left out, because a step taken in one only
  // writes registers that the flush clears or that are loaded again before use.
  always @*
    if (reset_n && !flush)
      assert (!(step_valid && step_first && occupancy > 7'd15 && (header_pending || fifo_free == 5'd0)));

endmodule
