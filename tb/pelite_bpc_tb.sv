// Pelite-BPC top-level testbench

`timescale 1ns/1ps

module pelite_bpc_tb;
  import pelite_bpc_tb_pkg::*;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_LOW = 3;

  // After rst_smp_n the smp side takes the reset at the second or third
  // clk_smp edge, at most four clk_lnk edges later, and the framer sees the
  // flush request at the second or third clk_lnk edge after that. The link
  // side can therefore go on sending for seven clk_lnk edges, and two more are
  // allowed as margin. After that only the held beat and the aborted trailer
  // may follow.
  localparam int SETTLE_EDGES = 9;

  logic clk_smp = 0;
  logic clk_lnk = 0;
  logic scan_clk = 0;
  logic rst_smp_n = 1;
  logic rst_lnk_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic s_axis_tvalid = 0;
  logic [127:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  wire s_axis_tready;
  wire m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  logic m_axis_tready = 0;

  // The bench follows the clocks that the root muxes select. In test mode
  // only scan_clk runs, as on a tester.
  wire smp_clock = test_mode ? scan_clk : clk_smp;
  wire lnk_clock = test_mode ? scan_clk : clk_lnk;

  pelite_bpc dut (
    .clk_smp(clk_smp),
    .clk_lnk(clk_lnk),
    .scan_clk(scan_clk),
    .rst_smp_n(rst_smp_n),
    .rst_lnk_n(rst_lnk_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real smp_period = 12.5;
  real lnk_period = 10.0;
  real scan_period = 40.0;
  real lnk_phase = 1.7;
  real input_delay = 1.0;
  realtime run_limit = 2.0e6;

  Stimulus source = new(1);
  int smp_cycle = 0;
  int lnk_cycle = 0;
  bit checks_armed = 0;
  bit failed = 0;

  // A testbench around this one can take over a run (reset_race) after the
  // start, with the scoreboard, traffic and resets of this one.
  bit outer_run = 0;
  bit outer_run_taken = 0;
  bit outer_run_done = 0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("ERROR at %0.3f ns (clk_smp cycle %0d, clk_lnk cycle %0d): %s", $realtime, smp_cycle, lnk_cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and port rules

  realtime smp_edge_time = -1.0;
  realtime lnk_edge_time = -1.0;

  always @(posedge smp_clock)
    smp_edge_time = $realtime;

  always @(posedge lnk_clock)
    lnk_edge_time = $realtime;

  always @(s_axis_tready)
    if (checks_armed && rst_smp_n && $realtime != smp_edge_time)
      fail("s_axis_tready changed away from a clk_smp edge");

  always @(m_axis_tvalid or m_axis_tdata or m_axis_tlast)
    if (checks_armed && rst_lnk_n && $realtime != lnk_edge_time)
      fail("m_axis changed away from a clk_lnk edge");

  always @(negedge rst_smp_n) begin
    #0.001;
    if (checks_armed && s_axis_tready)
      fail("s_axis_tready is high while rst_smp_n is asserted");
  end

  always @(negedge rst_lnk_n) begin
    #0.001;
    if (checks_armed && m_axis_tvalid)
      fail("m_axis_tvalid is high while rst_lnk_n is asserted");
  end

  // The handshakes must end within 20 cycles of the slower clock after the
  // release, plus the cycles in which the link holds off a pending beat or the
  // aborted trailer.
  bit recovery_waiting = 0;
  realtime recovery_deadline = 0;
  realtime recovery_start = 0;
  realtime longest_recovery = 0;

  function automatic void start_recovery();
    real slower;
    slower = smp_period > lnk_period ? smp_period : lnk_period;
    recovery_waiting = 1;
    recovery_start = $realtime;
    recovery_deadline = $realtime + 20 * slower + 4 * lnk_period;
  endfunction

  always @(posedge rst_smp_n)
    if (checks_armed && rst_lnk_n)
      start_recovery();

  always @(posedge rst_lnk_n)
    if (checks_armed && rst_smp_n)
      start_recovery();

  // AXI hold rule on m_axis
  bit output_held = 0;
  logic [64:0] output_held_word;

  always @(negedge rst_lnk_n)
    output_held = 0;

  // ---------------------------------------------------------------------------
  // Scoreboard. The ingest model turns accepted beats into records, and the
  // output checker matches frames against them.

  Record candidates [$];
  bit frame_open = 0;
  int frame_index = 0;
  int lnk_edges_since_smp_reset = 1 << 30;
  bit held_allowance = 0;
  int lost_records = 0;
  int whole_frames = 0;
  int aborted_frames = 0;
  int blocks_checked = 0;
  int words_out = 0;
  realtime last_progress = 0;

  Record pending [$];
  Record every_record [$];
  Record open_record = null;
  // beats in the open record (-1 when none), for the runs to wait on
  int open_beats = -1;
  int setting_floor = 0;
  int setting_blocks = 8;
  int setting_group = 0;
  int record_counter = 0;
  bit dropped_pending = 0;
  bit dropped_unknown = 0;

  // An rst_lnk_n flush abandons the open record at a clk_smp edge that the bench
  // cannot see, so beats accepted before tready falls for the handshake leave
  // the next record's dropped bit open.
  bit lnk_window = 0;
  bit flush_seen = 0;
  int window_age = 0;
  int window_beats = 0;

  int smp_resets = 0;
  int lnk_resets = 0;
  int records_started = 0;
  int stall_cycles = 0;
  int peak_waiting = 0;

  // workload latency, from a record's last beat to its trailer, and its steady window
  bit track_latency = 0;
  realtime steady_from = 0;
  realtime steady_to = 0;
  int delays_long [$];
  int delays_short [$];

  // vectors run
  bit compare_file = 0;
  logic [67:0] file_words [$];

  // credit run, the clk_lnk cycle of every word
  bit compare_cycles = 0;
  bit print_cycles = 0;
  int cycle_words [$];

  // ingest model
  function automatic void decode_config(logic [127:0] data);
    setting_floor = data[4:0] > 5'd16 ? 16 : int'(data[4:0]);
    setting_blocks = int'(data[10:8]) + 1;
    setting_group = int'(data[17:16]);
  endfunction

  function automatic void start_record(logic [127:0] beat);
    Record record;
    record = new(record_counter, setting_floor, setting_blocks, setting_group);
    record.data_unknown = test_mode;
    if (dropped_pending)
      record.status = STATUS_DROPPED;
    else if (dropped_unknown)
      record.status_mask[3] = 1'b0;
    dropped_pending = 0;
    dropped_unknown = 0;
    record_counter = (record_counter + 1) % 65536;
    records_started++;
    record.add_beat(beat);
    pending.push_back(record);
    every_record.push_back(record);
    open_record = record;
    if (track_latency && record.number == 1)
      steady_from = $realtime;
  endfunction

  function automatic void close_record(byte unsigned flags);
    open_record.close(flags);
    open_record.last_beat_time = $realtime;
    if (track_latency && open_record.number == 7)
      steady_to = $realtime + 512 * smp_period;
    open_record = null;
  endfunction

  // A last flag on a first beat closes the new record at once as short.
  function automatic void begin_record(logic [127:0] data, logic [2:0] user);
    start_record(data);
    if (user[1])
      close_record(STATUS_SHORT);
  endfunction

  function automatic void close_window();
    lnk_window = 0;
    dropped_unknown = window_beats > 0 || dropped_pending;
    dropped_pending = 0;
  endfunction

  function automatic void take_beat(logic [127:0] data, logic [2:0] user);
    int index;

    if (user[2]) begin
      decode_config(data);
      return;
    end

    // Before the flush is seen, a first flag starts a record that the flush may
    // still abandon, and the beats that follow it may be dropped instead.
    if (lnk_window) begin
      if (!flush_seen) begin
        if (user[0]) begin
          if (window_beats > 0 || dropped_pending) begin
            dropped_pending = 0;
            dropped_unknown = 1;
          end
          window_beats++;
          start_record(data);
          open_record.at_risk = 1;
          if (user[1])
            close_record(STATUS_SHORT);
          return;
        end
        window_beats++;
        if (open_record == null)
          return;
      end
      else
        close_window();
    end

    if (open_record == null) begin
      if (user[0])
        begin_record(data, user);
      else
        dropped_pending = 1;
      return;
    end

    index = open_record.beats.size();
    if (user[0]) begin
      close_record(STATUS_CUT);
      begin_record(data, user);
      return;
    end
    open_record.add_beat(data);
    if (user[1])
      close_record(index < open_record.length() - 1 ? STATUS_SHORT : 8'h00);
    else if (index == open_record.length() - 1)
      close_record(STATUS_UNTERMINATED);
  endfunction

  // the driver's own view of the settings, to size the records it queues
  int drive_floor = 0;
  int drive_blocks = 8;
  int drive_group = 0;

  always @(negedge rst_smp_n) begin
    drive_floor = 0;
    drive_blocks = 8;
    drive_group = 0;
    if (checks_armed) begin
      smp_resets++;
      foreach (pending[i]) begin
        pending[i].at_risk = 1;
        pending[i].cut_by_reset = 1;
      end
      open_record = null;
      setting_floor = 0;
      setting_blocks = 8;
      setting_group = 0;
      record_counter = 0;
      dropped_pending = 0;
      dropped_unknown = 0;
      window_beats = 0;
      lnk_edges_since_smp_reset = 0;
      held_allowance = 1;
    end
  end

  always @(negedge rst_lnk_n)
    if (checks_armed) begin
      lnk_resets++;
      lost_records += pending.size();
      pending.delete();
      candidates.delete();
      frame_open = 0;
      open_record = null;
      lnk_window = 1;
      flush_seen = 0;
      window_age = 0;
      window_beats = 0;
    end

  always @(posedge smp_clock) begin
    int waiting;

    smp_cycle++;

    if (checks_armed && !rst_smp_n && s_axis_tready)
      fail("s_axis_tready is high while rst_smp_n is asserted");

    if (lnk_window) begin
      window_age++;
      if (!s_axis_tready && window_age >= 4)
        flush_seen = 1;
      if (!flush_seen && window_age > 24)
        fail("s_axis_tready did not fall for the flush handshake after rst_lnk_n");
    end

    if (s_axis_tvalid && !s_axis_tready)
      stall_cycles++;
    if (s_axis_tvalid && s_axis_tready)
      take_beat(s_axis_tdata, s_axis_tuser);
    else if (lnk_window && flush_seen && s_axis_tready)
      close_window();

    if (recovery_waiting) begin
      if (s_axis_tready && rst_smp_n && rst_lnk_n && !lnk_window) begin
        recovery_waiting = 0;
        if ($realtime - recovery_start > longest_recovery)
          longest_recovery = $realtime - recovery_start;
      end
      else if ($realtime > recovery_deadline)
        fail($sformatf("s_axis_tready not back %0.1f ns after the reset release", $realtime - recovery_start));
    end

    open_beats = open_record == null ? -1 : open_record.beats.size();

    waiting = 0;
    foreach (pending[i])
      if (pending[i].closed && !pending[i].at_risk)
        waiting++;
    if (waiting > peak_waiting)
      peak_waiting = waiting;
  end

  // Output checker. A frame must be the next expected one, whole. A record
  // that a reset touched may be skipped, or cut and closed by an aborted trailer.

  function automatic string last_text(logic last);
    if (last)
      return " last";
    return "";
  endfunction

  function automatic string expected_text(Record record, int k);
    if (k < record.known_words())
      return $sformatf("%h%s", record.word(k)[63:0], last_text(record.word(k)[64]));
    return "nothing yet (the input has not decided it)";
  endfunction

  function automatic void complete_frame(bit aborted);
    Record chosen;
    Record head;
    chosen = candidates[0];
    while (pending.size() > 0) begin
      head = pending.pop_front();
      if (head == chosen)
        break;
      lost_records++;
    end
    if (aborted)
      aborted_frames++;
    else begin
      whole_frames++;
      if (!chosen.data_unknown)
        blocks_checked += 8 * chosen.blocks;
      if (track_latency) begin
        int delay;
        delay = int'(($realtime - chosen.last_beat_time) / smp_period);
        if (chosen.blocks == 8)
          delays_long.push_back(delay);
        else
          delays_short.push_back(delay);
      end
    end
    frame_open = 0;
    candidates.delete();
  endfunction

  function automatic void take_word(logic [63:0] data, logic last);
    logic [64:0] seen;
    bit aborted;
    bit normal_allowed;
    Record kept [$];

    seen = {last, data};
    aborted = last && data == ABORTED_TRAILER;
    normal_allowed = lnk_edges_since_smp_reset <= SETTLE_EDGES || held_allowance;
    if (lnk_edges_since_smp_reset > SETTLE_EDGES)
      held_allowance = 0;
    words_out++;

    if (print_cycles)
      $display("CYCLE %08h", lnk_cycle);
    if (compare_cycles) begin
      if (words_out > cycle_words.size())
        fail($sformatf("output word %0d is past the end of credit.cycles.hex", words_out - 1));
      else if (cycle_words[words_out-1] != lnk_cycle)
        fail($sformatf("output word %0d (%h) taken at clk_lnk cycle %0d, against %0d in credit.cycles.hex", words_out - 1, data,
                       lnk_cycle, cycle_words[words_out-1]));
    end

    if (compare_file) begin
      if (words_out > file_words.size())
        fail($sformatf("output word %0d (%h) is past the end of mixed.out.hex", words_out - 1, data));
      else if (file_words[words_out-1] != {3'b0, last, data})
        fail($sformatf("output word %0d mismatch against mixed.out.hex: expected %h%s, seen %h%s", words_out - 1,
                       file_words[words_out-1][63:0], last_text(file_words[words_out-1][64]), data, last_text(last)));
    end

    if (!frame_open) begin
      foreach (pending[i]) begin
        if (pending[i].agrees(0, seen) && (!pending[i].cut_by_reset || normal_allowed))
          kept.push_back(pending[i]);
        if (!pending[i].at_risk)
          break;
      end
      if (kept.size() == 0) begin
        if (pending.size() == 0)
          fail($sformatf("unexpected output word %h%s with no frame expected", data, last_text(last)));
        else
          fail($sformatf("mismatch at a frame start: expected the header of %s, %h; seen %h%s",
                         pending[0].describe(), pending[0].header_word(), data, last_text(last)));
        return;
      end
      candidates = kept;
      frame_open = 1;
      frame_index = 1;
      return;
    end

    foreach (candidates[i]) begin
      if (candidates[i].cut_by_reset && aborted)
        kept.push_back(candidates[i]);
      else if (candidates[i].agrees(frame_index, seen) && (!candidates[i].cut_by_reset || normal_allowed))
        kept.push_back(candidates[i]);
    end
    if (kept.size() == 0) begin
      if (aborted)
        fail($sformatf("aborted trailer in the frame of %s, which no rst_smp_n touched", candidates[0].describe()));
      else if (candidates[0].cut_by_reset && candidates[0].agrees(frame_index, seen))
        fail($sformatf("word %0d of the frame of %s came %0d clk_lnk edges after rst_smp_n, past the held beat",
                       frame_index, candidates[0].describe(), lnk_edges_since_smp_reset));
      else
        fail($sformatf("mismatch at word %0d of the frame of %s: expected %s, seen %h%s", frame_index,
                       candidates[0].describe(), expected_text(candidates[0], frame_index), data, last_text(last)));
      return;
    end
    candidates = kept;
    frame_index++;
    if (last)
      complete_frame(aborted);
  endfunction

  always @(posedge lnk_clock) begin
    lnk_cycle++;
    if (lnk_edges_since_smp_reset < (1 << 30))
      lnk_edges_since_smp_reset++;

    if (checks_armed) begin
      if (!rst_lnk_n && m_axis_tvalid)
        fail("m_axis_tvalid is high while rst_lnk_n is asserted");
      if (rst_lnk_n && output_held && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} != output_held_word))
        fail($sformatf("m_axis beat %h changed before it was accepted", output_held_word[63:0]));
    end
    output_held = m_axis_tvalid && !m_axis_tready;
    output_held_word = {m_axis_tlast, m_axis_tdata};

    if (recovery_waiting && m_axis_tvalid && !m_axis_tready)
      recovery_deadline += lnk_period;

    if (m_axis_tvalid && m_axis_tready && checks_armed) begin
      last_progress = $realtime;
      take_word(m_axis_tdata, m_axis_tlast);
    end
  end

  // After rst_smp_n the input must stay held until the link has taken the
  // word on m_axis and any aborted trailer. rst_lnk_n clears both, so it ends
  // the check, also when it meets the end of the rst_smp_n handshake.
  bit held_input_check = 0;

  always @(negedge rst_smp_n)
    held_input_check = checks_armed;

  always @(negedge rst_lnk_n)
    held_input_check = 0;

  always @(posedge smp_clock)
    if (held_input_check && rst_smp_n && s_axis_tready) begin
      held_input_check = 0;
      if (m_axis_tvalid)
        fail($sformatf("s_axis_tready rose after rst_smp_n before the link took %h%s from m_axis", m_axis_tdata,
                       last_text(m_axis_tlast)));
      else if (frame_open)
        fail($sformatf("s_axis_tready rose after rst_smp_n with the frame of %s still open on m_axis",
                       candidates[0].describe()));
    end

  // ---------------------------------------------------------------------------
  // Input driver. Runs queue their beats and idle stretches here, and one
  // process drives them, so that Verilator builds the timed code only once.

  typedef struct {
    bit idle;
    bit pause;
    int count;
    logic [127:0] data;
    logic [2:0] user;
  } stimulus_t;

  stimulus_t stimulus [$];
  bit driver_busy = 0;
  int ready_mode = READY_ALWAYS;
  int link_pause = 0;
  int gap_percent = 0;
  int gap_longest = 1;
  int driver_resets = 0;
  // After rst_smp_n the driver finishes the record (0), starts the next one at
  // once (1), or sends a configuration beat first (2).
  int abandon_mode = 0;

  function automatic void queue_beat(logic [127:0] data, logic [2:0] user);
    stimulus_t item;
    item.idle = 0;
    item.pause = 0;
    item.count = 1;
    item.data = data;
    item.user = user;
    stimulus.push_back(item);
  endfunction

  function automatic void queue_idle(int count);
    stimulus_t item;
    if (count <= 0)
      return;
    item.idle = 1;
    item.pause = 0;
    item.count = count;
    item.data = '0;
    item.user = '0;
    stimulus.push_back(item);
  endfunction

  // m_axis_tready low for a number of clk_lnk cycles, from when the driver gets here
  function automatic void queue_link_pause(int count);
    stimulus_t item;
    item.idle = 0;
    item.pause = 1;
    item.count = count;
    item.data = '0;
    item.user = '0;
    stimulus.push_back(item);
  endfunction

  // Flags on a configuration beat do nothing, so they are random.
  function automatic void queue_config(int floor, int blocks, int group);
    queue_beat(source.config_word(floor, blocks, group), {1'b1, 2'(source.word())});
    drive_floor = floor > 16 ? 16 : floor;
    drive_blocks = blocks;
    drive_group = group;
  endfunction

  function automatic void queue_random_config(int fewest_blocks, int most_blocks);
    queue_config(source.chance(10) ? source.range(17, 31) : source.range(0, 16), source.range(fewest_blocks, most_blocks),
                 source.range(0, 3));
  endfunction

  // the first flag on beat 0 (when first is set), the last flag on beat last_index
  function automatic void queue_beats(logic [127:0] beats [$], bit first, int last_index);
    foreach (beats[i])
      queue_beat(beats[i], {1'b0, i == last_index, first && i == 0});
  endfunction

  function automatic void queue_record(int kind);
    logic [127:0] beats [$];
    source.record_beats(drive_blocks, kind, beats);
    queue_beats(beats, 1, beats.size() - 1);
  endfunction

  task automatic next_slot();
    @(posedge smp_clock);
    #(input_delay);
  endtask

  // After rst_smp_n the rest of the interrupted record can be dropped from the queue.
  function automatic void abandon_record();
    stimulus_t item;
    while (stimulus.size() > 0 && !(stimulus[0].user[0] && !stimulus[0].idle && !stimulus[0].user[2]))
      void'(stimulus.pop_front());
    if (abandon_mode == 2) begin
      item.idle = 0;
      item.pause = 0;
      item.count = 1;
      item.data = source.config_word(source.range(0, 16), source.range(1, 3), source.range(0, 3));
      item.user = 3'b100;
      stimulus.push_front(item);
    end
  endfunction

  initial begin : driver
    stimulus_t item;
    #(0.5);
    forever begin
      wait (stimulus.size() > 0);
      driver_busy = 1;
      if ($realtime == smp_edge_time)
        #(input_delay);
      if (driver_resets != smp_resets) begin
        driver_resets = smp_resets;
        if (abandon_mode != 0)
          abandon_record();
      end
      if (stimulus.size() > 0) begin
        item = stimulus.pop_front();
        if (item.pause)
          link_pause = item.count;
        else if (item.idle)
          repeat (item.count)
            next_slot();
        else begin
          if (gap_percent > 0 && source.chance(gap_percent))
            repeat (source.range(1, gap_longest))
              next_slot();
          // A new record waits until the link flush is seen, since one
          // accepted just before it could be abandoned or kept.
          if (item.user[0] && !item.user[2])
            while (lnk_window && !flush_seen)
              next_slot();
          s_axis_tvalid = 1;
          s_axis_tdata = item.data;
          s_axis_tuser = item.user;
          do
            @(posedge smp_clock);
          while (!(s_axis_tvalid && s_axis_tready));
          last_progress = $realtime;
          #(input_delay);
          s_axis_tvalid = 0;
          s_axis_tuser = '0;
        end
      end
      driver_busy = stimulus.size() > 0;
    end
  end

  task automatic wait_driver();
    wait (stimulus.size() == 0 && !driver_busy);
  endtask

  // background traffic for the reset runs
  bit traffic_on = 0;
  int traffic_kind = KIND_RANDOM;
  int traffic_fewest_blocks = 1;
  int traffic_most_blocks = 2;
  int traffic_idle_most = 20;

  initial begin : traffic
    #(0.5);
    forever begin
      wait (traffic_on && stimulus.size() < 64);
      queue_random_config(traffic_fewest_blocks, traffic_most_blocks);
      queue_record(traffic_kind);
      queue_idle(source.range(0, traffic_idle_most));
    end
  end

  // ---------------------------------------------------------------------------
  // Link side

  int ready_percent = 100;
  int ready_stretch = 0;

  always @(posedge lnk_clock) begin
    #(input_delay);
    if (link_pause > 0) begin
      link_pause--;
      m_axis_tready = 0;
    end
    else case (ready_mode)
      READY_ALWAYS:
        m_axis_tready = 1;
      READY_RANDOM:
        m_axis_tready = source.chance(ready_percent);
      READY_STRETCHES: begin
        if (ready_stretch > 0) begin
          ready_stretch--;
          m_axis_tready = 0;
        end
        else if (source.range(0, 999) < 2) begin
          ready_stretch = source.chance(30) ? source.range(500, 3000) : source.range(20, 300);
          m_axis_tready = 0;
        end
        else
          m_axis_tready = source.chance(ready_percent);
      end
      default:
        m_axis_tready = 0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Resets

  function automatic bit clear_of_edges(realtime moment);
    real half;
    real offset;
    half = smp_period / 2;
    offset = moment - half * $floor(moment / half);
    if (offset < 0.3 || offset > half - 0.3)
      return 0;
    half = lnk_period / 2;
    offset = (moment - lnk_phase) - half * $floor((moment - lnk_phase) / half);
    return offset >= 0.3 && offset <= half - 0.3;
  endfunction

  int resets_asked = 0;
  int resets_done = 0;
  bit ask_smp = 0;
  bit ask_lnk = 0;
  real ask_ahead = 0.0;

  // rst_lnk_n goes ahead of rst_smp_n by lnk_ahead (behind when negative)
  function automatic void request_reset(bit smp, bit lnk, real lnk_ahead);
    ask_smp = smp;
    ask_lnk = lnk;
    ask_ahead = lnk_ahead;
    resets_asked++;
  endfunction

  // Each reset is held for its minimum length, and every edge of both resets
  // is kept 0.3 ns clear of every clock edge to avoid races.
  initial begin : resetter
    real smp_at;
    real lnk_at;
    forever begin
      wait (resets_asked != resets_done);
      smp_at = ask_lnk && ask_ahead > 0 ? ask_ahead : 0;
      lnk_at = ask_lnk && ask_ahead < 0 ? -ask_ahead : 0;
      while (!(clear_of_edges($realtime + smp_at) && clear_of_edges($realtime + smp_at + 3 * smp_period)
               && clear_of_edges($realtime + lnk_at) && clear_of_edges($realtime + lnk_at + 3 * lnk_period)))
        #(0.35);
      fork
        if (ask_smp) begin
          #(smp_at);
          rst_smp_n = 0;
          #(3 * smp_period);
          rst_smp_n = 1;
        end
        if (ask_lnk) begin
          #(lnk_at);
          rst_lnk_n = 0;
          #(3 * lnk_period);
          rst_lnk_n = 1;
        end
      join
      resets_done++;
    end
  end

  task automatic wait_recovered();
    wait (resets_done == resets_asked);
    while (recovery_waiting || lnk_window || !rst_smp_n || !rst_lnk_n)
      @(posedge smp_clock);
  endtask

  task automatic reset_and_recover(bit smp, bit lnk, real lnk_ahead);
    request_reset(smp, lnk, lnk_ahead);
    wait_recovered();
  endtask

  // ---------------------------------------------------------------------------
  // Run end

  task automatic drain();
    int quiet;
    traffic_on = 0;
    wait_driver();
    ready_mode = READY_ALWAYS;
    quiet = 0;
    while (quiet < 400) begin
      @(posedge lnk_clock);
      quiet = frame_open || expecting_frames() ? 0 : quiet + 1;
    end
  endtask

  function automatic bit expecting_frames();
    foreach (pending[i])
      if (!pending[i].at_risk)
        return 1;
    return 0;
  endfunction

  function automatic void finish_run();
    if (open_record != null)
      fail($sformatf("bench fault: %s was left open", open_record.describe()));
    if (frame_open)
      fail("a frame was left open on m_axis");
    if (whole_frames == 0)
      fail("no frame was checked");
    if (failed)
      return;
    $display("records: %0d started, %0d whole frames, %0d aborted, %0d lost to resets (%0d rst_smp_n, %0d rst_lnk_n), %0d blocks",
             records_started, whole_frames, aborted_frames, lost_records + pending.size(), smp_resets, lnk_resets, blocks_checked);
    if (smp_resets + lnk_resets > 0)
      $display("longest recovery after a reset release: %0.1f ns", longest_recovery);
    $display("FIGURE cycles %0d", smp_cycle);
    $display("BENCH PASS");
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  // Worst-case records at the full input rate, two shots an average, so each
  // record's L beats follow L idle cycles. Records 1 to 7 of 512 make the
  // steady window for the power figure.
  function automatic void queue_workload();
    for (int record = 0; record < 8; record++) begin
      if (record == 0) begin
        queue_config(0, 8, 1);
        queue_idle(511);
      end
      else
        queue_idle(512);
      queue_record(KIND_WORST);
    end

    queue_config(0, 1, 2);
    queue_idle(63);
    for (int record = 0; record < 32; record++) begin
      if (record > 0)
        queue_idle(64);
      queue_record(KIND_WORST);
    end
  endfunction

  function automatic string list_text(int values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, $sformatf(" %0d", values[i])};
    return text;
  endfunction

  // A coder slower than the link shows as a delay that grows with every record of one length.
  function automatic void check_growth(int values [$], int settled, string name);
    int settled_delay;
    if (values.size() <= settled + 1) begin
      fail($sformatf("only %0d records of %s were timed", values.size(), name));
      return;
    end
    settled_delay = values[settled];
    for (int i = settled + 1; i < values.size(); i++)
      if (values[i] > settled_delay + 8)
        fail($sformatf("the delay of records of %s keeps growing: %0d cycles at record %0d against %0d at record %0d",
                       name, values[i], i, settled_delay, settled));
  endfunction

  function automatic void report_workload();
    $display("delay from last beat to trailer, L = 512 (clk_smp cycles):%s", list_text(delays_long));
    $display("delay from last beat to trailer, L = 64 (clk_smp cycles):%s", list_text(delays_short));
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE blocks %0d", blocks_checked);
    $display("FIGURE peak_records_waiting %0d", peak_waiting);
    $display("FIGURE steady_from_ns %0.1f", steady_from);
    $display("FIGURE steady_to_ns %0.1f", steady_to);
    if (stall_cycles != 0)
      fail($sformatf("the input stalled for %0d cycles at the sustained rate", stall_cycles));
    if (blocks_checked < 512)
      fail($sformatf("only %0d blocks were coded", blocks_checked));
    check_growth(delays_long, 1, "512");
    check_growth(delays_short, 16, "64");
  endfunction

  function automatic void queue_random();
    ready_mode = READY_STRETCHES;
    ready_percent = source.range(40, 95);
    gap_percent = source.range(5, 40);
    gap_longest = 6;
    for (int record = 0; record < 36; record++) begin
      if (record == 0 || source.chance(60))
        queue_config(source.chance(10) ? source.range(17, 31) : source.range(0, 16), source.chance(25) ? 8 : source.range(1, 8),
                     source.range(0, 3));
      queue_record(KIND_RANDOM);
      if (source.chance(10))
        queue_idle(source.range(50, 600));
    end
  endfunction

  function automatic void queue_config_run();
    logic [127:0] beats [$];
    ready_mode = READY_RANDOM;
    ready_percent = 90;

    // a floor and length change in every gap, at the shortest record period
    for (int record = 0; record < 14; record++) begin
      int blocks;
      int place;
      blocks = record == 0 ? 8 : source.range(1, 8);
      place = source.range(0, 64 * blocks - 1);
      queue_idle(place);
      queue_config(source.chance(20) ? source.range(17, 31) : source.range(0, 16), blocks, source.range(0, 3));
      queue_idle(64 * blocks - 1 - place);
      queue_record(KIND_RANDOM);
    end

    // two changes in one gap, of which the second counts
    queue_config(3, 2, 1);
    queue_config(7, 1, 3);
    queue_record(KIND_RANDOM);

    // Configuration beats inside a record apply at the next one, and their
    // first and last flags must not frame anything.
    queue_config(2, 2, 0);
    source.record_beats(2, KIND_RANDOM, beats);
    foreach (beats[i]) begin
      if (i == 70)
        queue_config(5, 1, 1);
      if (i == 100)
        queue_beat(source.config_word(9, 3, 2), 3'b111);
      if (i == 127)
        queue_beat(source.config_word(11, 3, 2), 3'b110);
      queue_beat(beats[i], {1'b0, i == beats.size() - 1, i == 0});
    end
    drive_floor = 11;
    drive_blocks = 3;
    queue_record(KIND_RANDOM);

    // configuration beats while the ingest drops beats past the length
    queue_config(0, 1, 0);
    source.record_beats(1, KIND_RANDOM, beats);
    queue_beats(beats, 1, -1);
    for (int i = 0; i < 12; i++) begin
      if (i == 4)
        queue_config(4, 2, 3);
      if (i == 9)
        queue_config(1, 2, 2);
      queue_beat(source.beat(), {1'b0, i == 11, 1'b0});
    end
    queue_record(KIND_RANDOM);

    // a change right after a last beat and right before a first flag
    queue_config(16, 1, 1);
    queue_record(KIND_WORST);
    queue_config(0, 1, 0);
    queue_record(KIND_WORST);
    queue_config(31, 2, 2);
    queue_record(KIND_RANDOM);

    // one-block records back to back against a stalled link, until the ring and the descriptors fill
    queue_config(0, 1, 1);
    queue_link_pause(3000);
    for (int record = 0; record < 24; record++)
      queue_record(record % 2 == 0 ? KIND_WORST : KIND_ZEROS);
  endfunction

  function automatic void queue_framing();
    logic [127:0] beats [$];
    int early_last [3] = '{1, 30, 62};
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    queue_config(0, 1, 1);
    queue_record(KIND_RANDOM);

    // early last flags
    foreach (early_last[k]) begin
      source.record_beats(1, KIND_RANDOM, beats);
      queue_beats(beats, 1, early_last[k]);
      queue_idle(3);
    end
    queue_config(2, 2, 1);
    source.record_beats(2, KIND_RANDOM, beats);
    queue_beats(beats, 1, 100);

    // early first flags, where the held beat starts a record that is cut again at once
    queue_config(0, 1, 2);
    source.record_beats(1, KIND_RANDOM, beats);
    queue_beats(beats[0:39], 1, -1);
    source.record_beats(1, KIND_RANDOM, beats);
    queue_beats(beats[0:0], 1, -1);
    source.record_beats(1, KIND_RANDOM, beats);
    queue_beats(beats[0:62], 1, -1);
    source.record_beats(1, KIND_RANDOM, beats);
    queue_beats(beats, 1, 63);

    // Both flags inside a record cut it, and the beat is then a short record
    // of its own, so the beats after it are dropped.
    source.record_beats(1, KIND_RANDOM, beats);
    queue_beats(beats[0:19], 1, -1);
    queue_beat(source.beat(), 3'b011);
    queue_beats(beats[20:25], 0, -1);
    queue_record(KIND_RANDOM);

    // both flags while idle
    queue_beat(source.beat(), 3'b011);
    queue_record(KIND_RANDOM);

    // beats past the length, then dropped beats that the next record reports
    source.record_beats(1, KIND_RANDOM, beats);
    queue_beats(beats, 1, -1);
    for (int i = 0; i < 5; i++)
      queue_beat(source.beat(), 3'b000);
    queue_beat(source.beat(), 3'b010);
    queue_record(KIND_RANDOM);

    // beats with no first flag while idle
    queue_idle(10);
    queue_beat(source.beat(), 3'b000);
    queue_idle(4);
    queue_beat(source.beat(), 3'b010);
    queue_record(KIND_RANDOM);

    // a short record followed at once by the next first flag, while the fill runs
    queue_config(0, 8, 0);
    source.record_beats(8, KIND_RANDOM, beats);
    queue_beats(beats[0:3], 1, 3);
    queue_config(1, 1, 3);
    source.record_beats(1, KIND_RANDOM, beats);
    queue_beats(beats, 1, 63);

    // a cut at the last beat of a long record
    queue_config(0, 4, 0);
    source.record_beats(4, KIND_RANDOM, beats);
    queue_beats(beats[0:254], 1, -1);
    queue_record(KIND_WORST);
  endfunction

  function automatic void queue_zeros();
    logic [127:0] beats [$];
    logic [1023:0] list [$];
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    // all-zero records
    queue_config(0, 1, 0);
    queue_record(KIND_ZEROS);
    for (int i = 0; i < 64; i++)
      beats.push_back('0);
    queue_beats(beats, 1, 63);
    queue_config(0, 3, 1);
    for (int i = 0; i < 128; i++)
      beats.push_back('0);
    queue_beats(beats, 1, 191);

    // every block header-only at floor 16
    queue_config(16, 2, 2);
    queue_record(KIND_WORST);

    // A header-only block after every possible offset in the word. Worst
    // blocks move the offset by 2, and one-plane blocks by 3 or 11.
    queue_config(0, 4, 3);
    for (int index = 0; index < 32; index++)
      case (index % 4)
        0: list.push_back('0);
        1: list.push_back(source.block(1, 16'h0, index % 8 == 1));
        2: list.push_back(source.worst_block());
        default: list.push_back(index % 8 == 3 ? source.block(1, 16'h0, 0) : '0);
      endcase
    blocks_to_beats(list, beats);
    queue_beats(beats, 1, beats.size() - 1);

    // random mixes at several floors
    for (int record = 0; record < 12; record++) begin
      queue_config(source.range(0, 12), source.range(1, 8), source.range(0, 3));
      queue_record(KIND_ZEROS);
    end
  endfunction

  task automatic run_reset_smp();
    logic [127:0] beats [$];
    traffic_kind = KIND_RANDOM;
    traffic_fewest_blocks = 2;
    traffic_most_blocks = 4;
    traffic_idle_most = 30;
    ready_mode = READY_ALWAYS;

    // mid-traffic, with a frame open and a record half received
    abandon_mode = 1;
    traffic_on = 1;
    wait (whole_frames >= 1);
    wait (frame_open && frame_index >= 5 && open_beats > 0);
    reset_and_recover(1, 0, 0);
    wait (whole_frames >= 3);

    // the rest of the record arrives after the reset and is dropped
    abandon_mode = 0;
    wait (frame_open && frame_index >= 12 && open_beats > 0 && open_beats < 100);
    reset_and_recover(1, 0, 0);
    wait (whole_frames >= 6);

    // with m_axis_tready low, a frame open and the FIFO full
    abandon_mode = 2;
    wait (frame_open && frame_index >= 3);
    ready_mode = READY_LOW;
    repeat (400)
      @(posedge lnk_clock);
    request_reset(1, 0, 0);
    repeat (100)
      @(posedge lnk_clock);
    ready_mode = READY_ALWAYS;
    wait_recovered();
    wait (whole_frames >= 9);

    // A beat waits through the reset and is offered in the first cycle after
    // the release. It is a first flag with the settings after reset, and then
    // a configuration beat ahead of a record.
    drain();
    abandon_mode = 0;
    for (int variant = 0; variant < 2; variant++) begin
      request_reset(1, 0, 0);
      wait (!rst_smp_n);
      if (variant == 0) begin
        drive_blocks = 8;
        queue_record(KIND_RANDOM);
      end
      else begin
        queue_config(3, 1, 2);
        queue_record(KIND_RANDOM);
      end
      drain();
    end

    // A closed frame's trailer waits on m_axis through the reset, held off by
    // the link for 300 cycles. The next header may sit in the skid register.
    queue_config(0, 1, 1);
    queue_record(KIND_RANDOM);
    queue_record(KIND_RANDOM);
    // The word count is read after the edge's word is taken and before
    // m_axis_tready is next driven, so the trailer cannot slip through.
    while (!(frame_open && candidates[0].closed && frame_index == candidates[0].frame_words() - 1)) begin
      @(posedge lnk_clock);
      #(input_delay / 2);
    end
    ready_mode = READY_LOW;
    wait (m_axis_tvalid);
    if (!m_axis_tlast)
      fail("bench fault: the trailer is not on m_axis ahead of rst_smp_n");
    request_reset(1, 0, 0);
    wait (!rst_smp_n);
    repeat (300)
      @(posedge lnk_clock);
    ready_mode = READY_ALWAYS;
    wait_recovered();
    drain();

    // A word of an open frame waits on m_axis through the reset. Once the
    // flush is seen the link takes that word alone, and then holds off the
    // aborted trailer for 300 cycles.
    queue_config(0, 1, 2);
    queue_record(KIND_WORST);
    wait (frame_open && frame_index >= 4);
    ready_mode = READY_LOW;
    wait (!m_axis_tready);
    wait (m_axis_tvalid);
    if (m_axis_tlast)
      fail("bench fault: a trailer is on m_axis ahead of rst_smp_n");
    request_reset(1, 0, 0);
    wait (!rst_smp_n);
    repeat (SETTLE_EDGES + 4)
      @(posedge lnk_clock);
    ready_mode = READY_ALWAYS;
    @(posedge lnk_clock);
    ready_mode = READY_LOW;
    repeat (300)
      @(posedge lnk_clock);
    if (!(m_axis_tvalid && m_axis_tlast && m_axis_tdata == ABORTED_TRAILER))
      fail("bench fault: the aborted trailer is not waiting on m_axis");
    ready_mode = READY_ALWAYS;
    wait_recovered();
    drain();

    // during a zero fill of a long record
    queue_config(0, 8, 1);
    source.record_beats(8, KIND_RANDOM, beats);
    queue_beats(beats[0:4], 1, 4);
    wait_driver();
    repeat (100)
      @(posedge smp_clock);
    reset_and_recover(1, 0, 0);

    // during the fill after an early first flag, with that beat held
    queue_config(0, 8, 2);
    source.record_beats(8, KIND_RANDOM, beats);
    queue_beats(beats[0:9], 1, -1);
    queue_beat(beats[10], 3'b001);
    wait_driver();
    repeat (100)
      @(posedge smp_clock);
    reset_and_recover(1, 0, 0);
    queue_config(0, 1, 0);
    queue_record(KIND_RANDOM);

    // at random moments, with backpressure
    ready_mode = READY_STRETCHES;
    ready_percent = 70;
    traffic_fewest_blocks = 1;
    traffic_most_blocks = 3;
    traffic_on = 1;
    for (int round = 0; round < 6; round++) begin
      abandon_mode = round % 3;
      repeat (source.range(100, 900))
        @(posedge lnk_clock);
      reset_and_recover(1, 0, 0);
    end
    wait (whole_frames >= 16);
  endtask

  task automatic run_reset_lnk();
    logic [127:0] beats [$];
    traffic_kind = KIND_RANDOM;
    traffic_fewest_blocks = 1;
    traffic_most_blocks = 3;
    traffic_idle_most = 40;
    ready_mode = READY_ALWAYS;

    // at a frame header
    traffic_on = 1;
    wait (whole_frames >= 2);
    wait (frame_open && frame_index == 1);
    reset_and_recover(0, 1, 0);

    // inside a block
    wait (whole_frames >= 4);
    wait (frame_open && frame_index >= 6);
    reset_and_recover(0, 1, 0);

    // at a trailer that the link holds off
    wait (whole_frames >= 6);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait (m_axis_tvalid && m_axis_tlast && !m_axis_tready);
    request_reset(0, 1, 0);
    wait (!rst_lnk_n);
    ready_mode = READY_ALWAYS;
    wait_recovered();

    // while s_axis_tvalid is high inside a long record, whose rest is dropped
    wait (whole_frames >= 8);
    drain();
    queue_config(0, 8, 2);
    queue_record(KIND_RANDOM);
    wait (open_beats >= 100);
    reset_and_recover(0, 1, 0);
    queue_config(0, 1, 0);
    queue_record(KIND_RANDOM);

    // with the output stalled and the input backed up
    traffic_fewest_blocks = 4;
    traffic_most_blocks = 8;
    traffic_on = 1;
    wait (frame_open);
    ready_mode = READY_LOW;
    repeat (600)
      @(posedge lnk_clock);
    request_reset(0, 1, 0);
    wait (!rst_lnk_n);
    ready_mode = READY_ALWAYS;
    wait_recovered();
    wait (whole_frames >= 12);

    // Worst-case blocks fill the FIFO with two-word entries, so resets at four
    // successive words also land between the two halves of an entry.
    drain();
    queue_config(0, 1, 1);
    for (int offset = 0; offset < 4; offset++) begin
      queue_record(KIND_WORST);
      wait (frame_open && frame_index == 12 + offset);
      reset_and_recover(0, 1, 0);
    end
    queue_record(KIND_WORST);
  endtask

  // Both resets together from a random state. The assertion point moves by
  // 2.3 ns a round from an output transfer or an input acceptance, so the
  // releases fall in every cycle of a pointer crossing.
  task automatic run_reset_both();
    traffic_kind = KIND_RANDOM;
    traffic_fewest_blocks = 1;
    traffic_most_blocks = 2;
    traffic_idle_most = 20;
    ready_mode = READY_STRETCHES;
    ready_percent = 75;
    gap_percent = 20;
    gap_longest = 4;
    traffic_on = 1;

    for (int round = 0; round < 16; round++) begin
      abandon_mode = round % 3;
      repeat (source.range(50, 600))
        @(posedge lnk_clock);
      if (round % 2 == 0)
        @(posedge lnk_clock iff (m_axis_tvalid && m_axis_tready));
      else
        @(posedge smp_clock iff (s_axis_tvalid && s_axis_tready));
      #(2.3 * round + 0.1);
      reset_and_recover(1, 1, round % 5 == 4 ? (round % 2 == 0 ? 4.1 : -4.1) : 0.0);
    end
    ready_mode = READY_ALWAYS;
    wait (whole_frames >= 20);
  endtask

  // Test mode with scan_en low. The reset synchronizers are bypassed, so each
  // reset must act on its domain at once. The banks are deselected, so only
  // the header and trailer words of a frame can be checked.
  task automatic run_test_mode();
    traffic_kind = KIND_RANDOM;
    traffic_fewest_blocks = 1;
    traffic_most_blocks = 2;
    traffic_idle_most = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    traffic_on = 1;

    // rst_lnk_n while the port holds a word
    wait (whole_frames >= 2);
    wait (frame_open && frame_index >= 2);
    ready_mode = READY_LOW;
    wait (m_axis_tvalid);
    request_reset(0, 1, 0);
    wait (!rst_lnk_n);
    ready_mode = READY_RANDOM;
    wait_recovered();

    // rst_smp_n with a frame open
    wait (whole_frames >= 4);
    wait (frame_open && frame_index >= 3);
    reset_and_recover(1, 0, 0);

    // both together
    wait (whole_frames >= 6);
    reset_and_recover(1, 1, 0);
    wait (whole_frames >= 8);
  endtask

  // Worst-case records, with random ones between them, against link pauses
  // that fill the FIFO, so that the read credit waits for free entries after
  // every pause. Each word must leave at the clk_lnk cycle that
  // credit.cycles.hex gives, since a read that the credit moves by one cycle
  // changes nothing else at the ports. +print_cycles lists the cycles.
  logic [31:0] cycle_lines [0:65535];

  function automatic void queue_credit();
    int lengths [12] = '{8, 1, 2, 4, 1, 3, 8, 1, 2, 1, 5, 2};
    int pauses [12] = '{150, 37, 64, 91, 23, 150, 45, 120, 77, 30, 200, 60};
    int handle;
    logic [127:0] beats [$];

    handle = $fopen("tests/cases/credit.cycles.hex", "r");
    if (handle == 0) begin
      fail("tests/cases/credit.cycles.hex cannot be read");
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 65536; i++)
      cycle_lines[i] = '1;
    $readmemh("tests/cases/credit.cycles.hex", cycle_lines);
    for (int i = 0; i < 65536 && cycle_lines[i] != '1; i++)
      cycle_words.push_back(int'(cycle_lines[i]));
    print_cycles = $test$plusargs("print_cycles");
    compare_cycles = !print_cycles;
    ready_mode = READY_ALWAYS;

    // a pause in the middle of a long record
    queue_config(0, 8, 1);
    source.record_beats(8, KIND_WORST, beats);
    queue_beats(beats[0:199], 1, -1);
    queue_link_pause(pauses[0]);
    queue_beats(beats[200:511], 0, 311);
    queue_link_pause(pauses[0]);

    // pauses after records, with the input a record ahead of the link
    for (int record = 1; record < 12; record++) begin
      queue_config(record % 4 == 3 ? source.range(0, 8) : 0, lengths[record], record % 4);
      queue_idle(record % 2 == 0 ? 64 * lengths[record] : 0);
      queue_record(record % 4 == 3 ? KIND_RANDOM : KIND_WORST);
      queue_link_pause(pauses[record]);
    end
  endfunction

  // the model's vectors, mixed.in.hex in and mixed.out.hex out word for word
  logic [131:0] input_lines [0:65535];
  logic [67:0] output_lines [0:131071];

  function automatic bit queue_vectors();
    int handle;
    handle = $fopen("tests/cases/mixed.in.hex", "r");
    if (handle == 0) begin
      fail("tests/cases/mixed.in.hex cannot be read");
      return 0;
    end
    $fclose(handle);
    handle = $fopen("tests/cases/mixed.out.hex", "r");
    if (handle == 0) begin
      fail("tests/cases/mixed.out.hex cannot be read");
      return 0;
    end
    $fclose(handle);

    for (int i = 0; i < 65536; i++)
      input_lines[i] = '1;
    for (int i = 0; i < 131072; i++)
      output_lines[i] = '1;
    $readmemh("tests/cases/mixed.in.hex", input_lines);
    $readmemh("tests/cases/mixed.out.hex", output_lines);

    for (int i = 0; i < 131072 && output_lines[i] != '1; i++)
      file_words.push_back(output_lines[i]);
    if (file_words.size() == 0 || file_words.size() == 131072) begin
      fail("mixed.out.hex holds no word or has no end line");
      return 0;
    end
    for (int i = 0; i < 65536 && input_lines[i] != '1; i++)
      queue_beat(input_lines[i][127:0], input_lines[i][130:128]);
    if (stimulus.size() == 0 || stimulus.size() == 65536) begin
      fail("mixed.in.hex holds no beat or has no end line");
      return 0;
    end
    $display("vectors: %0d beats, %0d words", stimulus.size(), file_words.size());
    compare_file = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    return 1;
  endfunction

  // The scoreboard's own frames must equal the model's too.
  function automatic void check_vectors();
    int index;
    if (words_out != file_words.size())
      fail($sformatf("%0d output words against %0d in mixed.out.hex", words_out, file_words.size()));
    index = 0;
    foreach (every_record[r])
      for (int k = 0; k < every_record[r].frame_words(); k++) begin
        if (index >= file_words.size() || file_words[index][64:0] != every_record[r].word(k))
          fail($sformatf("the bench and the model disagree at word %0d (word %0d of %s): bench %h, model %h", index, k,
                         every_record[r].describe(), every_record[r].word(k)[63:0],
                         index < file_words.size() ? file_words[index][63:0] : 64'h0));
        index++;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Watchdog

  initial begin : watchdog
    forever begin
      #(20000.0);
      if ($realtime > run_limit)
        fail($sformatf("time-out: the run passed %0.0f ns", run_limit));
      if ($realtime - last_progress > 200000.0)
        fail("time-out: no transfer on either stream for 200 us");
    end
  end

  // ---------------------------------------------------------------------------
  // Start

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 12.5;
    source = new(seed);
    if (test_name == "random")
      lnk_phase = 0.4 + 0.45 * real'(seed % 3) + 1.25 * real'(seed % 4);
    if (test_name == "test_mode") begin
      test_mode = 1;
      smp_period = scan_period;
      lnk_period = scan_period;
      lnk_phase = 0.0;
    end

    fork
      if (!test_mode)
        forever #(smp_period / 2) clk_smp = ~clk_smp;
      if (!test_mode) begin
        #(lnk_phase);
        forever #(lnk_period / 2) clk_lnk = ~clk_lnk;
      end
      forever #(scan_period / 2) scan_clk = ~scan_clk;
    join_none

    // Both resets fall after time zero, so that every flop of a random start
    // sees the edge, and the checks start after two clock edges in reset.
    #(0.5);
    rst_smp_n = 0;
    rst_lnk_n = 0;
    #(2 * smp_period + 1.0);
    checks_armed = 1;
    #(smp_period + 5.8);
    rst_lnk_n = 1;
    #(smp_period);
    rst_smp_n = 1;
    while (recovery_waiting || !s_axis_tready)
      @(posedge smp_clock);
    last_progress = $realtime;

    case (test_name)
      "workload": begin
        ready_mode = READY_ALWAYS;
        track_latency = 1;
        queue_workload();
      end
      "random": queue_random();
      "config": queue_config_run();
      "framing": queue_framing();
      "zeros": queue_zeros();
      "reset_smp": run_reset_smp();
      "reset_lnk": run_reset_lnk();
      "reset_both": run_reset_both();
      "reset_race": begin
        outer_run = 1;
        #(1.0);
        if (!outer_run_taken)
          fail("test reset_race runs only in the reset race testbench");
        wait (outer_run_done);
      end
      "vectors": void'(queue_vectors());
      "credit": queue_credit();
      "test_mode": run_test_mode();
      default: fail({"unknown test ", test_name});
    endcase

    drain();
    if (test_name == "workload")
      report_workload();
    if (test_name == "vectors")
      check_vectors();
    if (compare_cycles && words_out != cycle_words.size())
      fail($sformatf("%0d output words against %0d in credit.cycles.hex", words_out, cycle_words.size()));
    if (!failed)
      finish_run();
  end

endmodule
