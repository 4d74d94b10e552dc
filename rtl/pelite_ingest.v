// Ingest of the sample stream. Every input is registered at the west edge,
// and a holding register behind the input register takes the beat that
// arrives after s_axis_tready falls, or a first beat that must wait while
// the open record is filled with zeros. Configuration beats update the
// settings, and sample beats are framed into records of exactly 64 n beats,
// one beat a cycle into the write stage.
module pelite_ingest (
  input          clock,
  input          reset_n,
  input          ready_reset_n,
  input          flush,
  input          flush_next,

  input          s_axis_tvalid,
  input  [127:0] s_axis_tdata,
  input  [2:0]   s_axis_tuser,
  output         s_axis_tready,

  input  [4:0]   rows_released,

  input          queue_full,
  output         push,
  output [4:0]   push_floor,
  output [2:0]   push_last_block,
  output [1:0]   push_group,
  output [3:0]   push_status,
  output [3:0]   status_set,
  output [15:0]  next_record,

  output         beat_write,
  output [127:0] beat_data,
  output [5:0]   beat_step,
  output [3:0]   beat_row
);

  // input register
  reg         input_valid;
  reg [2:0]   input_user;
  reg [127:0] input_data;
  reg         ready;

  // holding register
  reg         held_valid;
  reg [2:0]   held_user;
  reg [127:0] held_data;

  // settings
  reg [4:0]   floor_setting;
  reg [2:0]   last_block_setting;
  reg [1:0]   group_setting;
  reg [15:0]  record_number;

  // record state
  reg         in_record;
  reg         filling;
  reg [2:0]   record_last_block;
  reg [2:0]   block_row;
  reg [5:0]   step;
  reg [4:0]   rows_started;
  reg         dropped;

  // head beat, the held one first
  wire         head_valid = held_valid || input_valid;
  wire [2:0]   head_user = held_valid ? held_user : input_user;
  wire [127:0] head_data = held_valid ? held_data : input_data;
  wire         head_first = head_user[0];
  wire         head_last = head_user[1];
  wire         head_config = head_user[2];
  wire         head_sample = head_valid && !head_config;
  wire         open = !flush && !filling;

  // ring space, checked when a row is started
  wire [4:0] rows_in_use = rows_started - rows_released;
  wire       row_blocked = step == 6'd0 && rows_in_use == 5'd16;
  wire       record_end = step == 6'd63 && block_row == record_last_block;

  // framing
  wire take_config = open && head_valid && head_config;
  wire start_record = open && head_sample && !in_record && head_first && !row_blocked && !queue_full;
  wire drop_beat = open && head_sample && !in_record && !head_first;
  wire cut_record = open && head_sample && in_record && head_first;
  wire continue_record = open && head_sample && in_record && !head_first && !row_blocked;
  wire fill_beat = !flush && filling && !row_blocked;

  wire consume = take_config || start_record || drop_beat || continue_record;
  wire write = start_record || continue_record || fill_beat;

  wire short_start = start_record && head_last;
  wire short_record = continue_record && !record_end && head_last;
  wire unterminated = continue_record && record_end && !head_last;
  wire fill_done = fill_beat && record_end;
  wire filling_next = !flush && (short_start || short_record || cut_record || (filling && !fill_done));

  // two-beat buffer occupancy, counting a beat that may arrive at this edge
  wire held_valid_next = held_valid ? (input_valid || !consume) : (input_valid && !consume);
  wire input_valid_next = ready || (input_valid && held_valid && !consume);
  wire ready_next = !flush_next && !filling_next && !(held_valid_next && input_valid_next);

  // s_axis_tready falls as soon as rst_smp_n is asserted, and the rest of the
  // ingest is cleared at the clock edge that takes the reset.
  always @(posedge clock or negedge ready_reset_n) begin
    if (!ready_reset_n)
      ready <= 1'b0;
    else
      ready <= ready_next;
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_user <= 3'd0;
    end else begin
      if (ready) begin
        input_valid <= s_axis_tvalid;
        input_user <= s_axis_tuser;
      end else if (!(held_valid && !consume)) begin
        input_valid <= 1'b0;
      end
    end
  end

  always @(posedge clock) begin
    if (ready)
      input_data <= s_axis_tdata;
  end

  wire load_held = held_valid ? consume : (input_valid && !consume);

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      held_user <= 3'd0;
    end else if (load_held) begin
      held_valid <= input_valid;
      held_user <= input_user;
    end
  end

  always @(posedge clock) begin
    if (load_held)
      held_data <= input_data;
  end

  // configuration beat, floor 17 to 31 taken as 16
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      floor_setting <= 5'd0;
      last_block_setting <= 3'd7;
      group_setting <= 2'd0;
    end else if (take_config) begin
      floor_setting <= head_data[4] ? 5'd16 : head_data[4:0];
      last_block_setting <= head_data[10:8];
      group_setting <= head_data[17:16];
    end
  end

  // record number and the pending dropped flag survive a flush
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_number <= 16'd0;
      dropped <= 1'b0;
    end else if (start_record) begin
      record_number <= record_number + 16'd1;
      dropped <= 1'b0;
    end else if (drop_beat) begin
      dropped <= 1'b1;
    end
  end

  // record and ring state
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_record <= 1'b0;
      filling <= 1'b0;
      record_last_block <= 3'd0;
      block_row <= 3'd0;
      step <= 6'd0;
      rows_started <= 5'd0;
    end else if (flush) begin
      in_record <= 1'b0;
      filling <= 1'b0;
      block_row <= 3'd0;
      step <= 6'd0;
      rows_started <= 5'd0;
    end else begin
      filling <= filling_next;
      if (start_record) begin
        in_record <= 1'b1;
        record_last_block <= last_block_setting;
      end
      if (write) begin
        step <= step + 6'd1;
        if (step == 6'd0)
          rows_started <= rows_started + 5'd1;
        if (record_end) begin
          in_record <= 1'b0;
          block_row <= 3'd0;
        end else if (step == 6'd63) begin
          block_row <= block_row + 3'd1;
        end
      end
    end
  end

  assign s_axis_tready = ready;

  assign push = start_record;
  assign push_floor = floor_setting;
  assign push_last_block = last_block_setting;
  assign push_group = group_setting;
  assign push_status = {dropped, 2'b00, short_start};
  assign status_set = {1'b0, unterminated, cut_record, short_record};
  assign next_record = record_number;

  assign beat_write = write;
  assign beat_data = filling ? 128'd0 : head_data;
  assign beat_step = step;
  assign beat_row = rows_started[3:0] - {3'd0, step != 6'd0};

`ifndef SYNTHESIS
  always @(posedge clock) begin
    if (reset_n) begin
      assert (!(ready && input_valid && held_valid)) else $error("%m: both beat registers full while ready");
      assert (rows_in_use <= 5'd16) else $error("%m: more than 16 rows in use");
    end
  end
`endif

endmodule
