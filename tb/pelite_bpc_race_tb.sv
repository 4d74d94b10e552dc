// Pelite-BPC reset race testbench, around the top-level testbench

`timescale 1ns/1ps

module pelite_bpc_race_tb;
  import pelite_bpc_tb_pkg::*;

  pelite_bpc_tb bench ();

  // rst_smp_n is asynchronous, so the clk_smp domain's reset can fall inside
  // the setup window of a clk_smp edge. The FIFO registers that it does not
  // clear (write_pointer, write_gray, each entry's clock gate and contents)
  // may then take, bit by bit, either their input from before the fall or the
  // one after it. The bench sets them so just after such an edge. The flush
  // request also reaches the link side's synchronizer late, by up to the 8 ns
  // bound of the crossing, while write_gray goes at once.
  localparam real RACE_WINDOW = 1.0;
  localparam real REQUEST_DELAY_MOST = 8.0;

  // Mixes at a racing edge. In the first three the pointers take their input
  // from before the fall, and the entry due to be written keeps its old word
  // (stale), takes its input from after the fall (cleared) or takes each bit
  // from either input (blend). In the random mix every flop and clock gate
  // takes either input.
  localparam int MIX_STALE = 0;
  localparam int MIX_CLEARED = 1;
  localparam int MIX_BLEND = 2;
  localparam int MIX_RANDOM = 3;
  localparam int MIX_ROTATE = 4;
  localparam int MIX_NONE = 5;

  typedef struct {
    logic [4:0] pointer;
    logic [15:0] enable;
    logic [131:0] data;
  } fifo_inputs_t;

  int race_mix = MIX_ROTATE;
  Stimulus race_source = new(1);
  real request_delay = REQUEST_DELAY_MOST;
  logic request_late = 1'b0;
  realtime reset_fall_time = -1.0e9;
  realtime settled_time = -1.0;
  realtime after_time = -1.0;
  int race_edges = 0;

  fifo_inputs_t inputs_settled;
  fifo_inputs_t inputs_before;
  fifo_inputs_t inputs_after;
  logic [131:0] contents_before [16];
  logic [131:0] contents_next [16];
  event race_write;

  wire [15:0] gate_enable;
  wire [131:0] entry_contents [16];

  for (genvar n = 0; n < 16; n++) begin : g_race_entry
    assign gate_enable[n] = bench.dut.u_output_fifo.g_entry[n].u_gate.enable;
    assign entry_contents[n] = bench.dut.u_output_fifo.g_entry[n].contents;

    always @(race_write)
      bench.dut.u_output_fifo.g_entry[n].contents = contents_next[n];
  end

  function automatic fifo_inputs_t fifo_inputs();
    fifo_inputs_t inputs;
    inputs.pointer = bench.dut.u_output_fifo.write_pointer_next;
    inputs.enable = gate_enable;
    inputs.data = bench.dut.u_output_fifo.entry_input;
    return inputs;
  endfunction

  function automatic logic [4:0] gray(logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [131:0] random_mask();
    return {race_source.word(), race_source.word(), race_source.word(), race_source.word(), race_source.word()};
  endfunction

  // The inputs before a fall are those settled after the clk_smp edge ahead of it.
  always @(posedge bench.smp_clock) begin
    #(0.05);
    inputs_settled = fifo_inputs();
    settled_time = $realtime;
  end

  always @(negedge bench.dut.reset_smp_n) begin
    reset_fall_time = $realtime;
    inputs_before = inputs_settled;
    #(0.01);
    inputs_after = fifo_inputs();
    for (int n = 0; n < 16; n++)
      contents_before[n] = entry_contents[n];
    after_time = $realtime;
  end

  // A mask bit of 1 takes the input from before the fall.
  task automatic race_edge();
    int mix;
    logic [4:0] pointer_mask;
    logic [4:0] gray_mask;
    logic [15:0] gate_mask;
    logic [131:0] data_mask;
    bit gate;

    mix = race_mix == MIX_ROTATE ? race_edges % 4 : race_mix;
    race_edges++;
    if (mix == MIX_NONE)
      return;

    pointer_mask = '1;
    gray_mask = '1;
    gate_mask = mix == MIX_STALE ? '0 : '1;
    if (mix == MIX_RANDOM) begin
      pointer_mask = 5'(race_source.word());
      gray_mask = 5'(race_source.word());
      gate_mask = 16'(race_source.word());
    end

    bench.dut.u_output_fifo.write_pointer = (inputs_before.pointer & pointer_mask) | (inputs_after.pointer & ~pointer_mask);
    bench.dut.u_output_fifo.write_gray = (gray(inputs_before.pointer) & gray_mask) | (gray(inputs_after.pointer) & ~gray_mask);
    for (int n = 0; n < 16; n++) begin
      gate = gate_mask[n] ? inputs_before.enable[n] : inputs_after.enable[n];
      data_mask = mix == MIX_BLEND || mix == MIX_RANDOM ? random_mask() : '0;
      if (gate)
        contents_next[n] = (inputs_before.data & data_mask) | (inputs_after.data & ~data_mask);
      else
        contents_next[n] = contents_before[n];
    end
    -> race_write;

    $display("reset race at %0.3f ns, %0.3f ns after the reset: write_pointer %0d or %0d, now %0d, write_gray %02h, entries written %04h",
             $realtime, $realtime - reset_fall_time, inputs_before.pointer, inputs_after.pointer, bench.dut.u_output_fifo.write_pointer,
             bench.dut.u_output_fifo.write_gray, (inputs_before.enable & gate_mask) | (inputs_after.enable & ~gate_mask));
  endtask

  always @(posedge bench.smp_clock)
    if (bench.outer_run_taken && reset_fall_time < $realtime && reset_fall_time > $realtime - RACE_WINDOW
        && settled_time < reset_fall_time && after_time > reset_fall_time) begin
      #(0.001);
      race_edge();
    end

  always @(bench.dut.u_output_fifo.smp_request)
    request_late <= #(request_delay) bench.dut.u_output_fifo.smp_request;

  // The force is repeated at every change, since a simulator may take its value only once.
  always @(request_late)
    if (bench.outer_run_taken)
      force bench.dut.u_output_fifo.u_smp_request_sync.data_in = request_late;

  // Words that the link side must still take ahead of the entry being written
  function automatic int words_ahead();
    logic [4:0] index;
    int words;
    words = bench.dut.u_framer.skid_valid ? 1 : 0;
    for (index = bench.dut.u_output_fifo.read_pointer; index != bench.dut.u_output_fifo.write_pointer; index++)
      words += entry_contents[index[3:0]][129] ? 2 : 1;
    return bench.dut.u_framer.high_half ? words - 1 : words;
  endfunction

  localparam int RACE_TARGETS = 5;

  int race_resets [RACE_TARGETS] = '{0, 0, 0, 0, 0};
  bit [15:0] race_entries = '0;

  // rst_smp_n falls lead ns before a clk_smp edge at which the FIFO takes a
  // header with no frame open on m_axis (target 0), a header while the last
  // trailer is still on its way (1), a one-word or a two-word data entry (2, 3)
  // or a trailer (4). The link side then has at most one word left ahead of
  // the entry, so it reaches the entry in the cycle before it can see the
  // flush request.
  task automatic race_reset(int target);
    real lead;
    int cycles;
    bit found;
    logic [1:0] kind;
    logic [1:0] halves;

    kind = target <= 1 ? 2'd1 : target == 4 ? 2'd2 : 2'd0;
    halves = target == 3 ? 2'b11 : 2'b01;
    lead = 0.15 + 0.05 * race_source.range(0, 14);
    found = 0;
    for (cycles = 0; cycles < 4000 && !found; cycles++) begin
      @(posedge bench.smp_clock);
      #(bench.smp_period - lead);
      found = bench.dut.u_output_fifo.write_enable && bench.dut.u_output_fifo.write_kind == kind
              && (kind != 2'd0 || bench.dut.u_output_fifo.write_half_valid == halves) && words_ahead() <= 1
              && (target > 1 || bench.frame_open == (target == 1));
    end
    if (!found)
      return;

    race_resets[target]++;
    race_entries[bench.dut.u_output_fifo.write_pointer[3:0]] = 1'b1;
    bench.rst_smp_n = 0;
    // held for more than the minimum, so that the release is clear of clk_smp edges
    #(3.5 * bench.smp_period);
    bench.rst_smp_n = 1;
    bench.wait_recovered();
  endtask

  // rst_smp_n at FIFO writes, with the race model on. +race_mix=stale, cleared,
  // blend, random or none fixes the mix, and otherwise the mixes take turns.
  task automatic run_reset_race();
    string mix_name;
    bench.traffic_kind = KIND_RANDOM;
    bench.traffic_fewest_blocks = 1;
    bench.traffic_most_blocks = 2;
    bench.traffic_idle_most = 40;
    bench.ready_mode = bench.READY_ALWAYS;
    race_source = new(bench.seed + 7919);
    if ($value$plusargs("race_mix=%s", mix_name))
      case (mix_name)
        "stale": race_mix = MIX_STALE;
        "cleared": race_mix = MIX_CLEARED;
        "blend": race_mix = MIX_BLEND;
        "random": race_mix = MIX_RANDOM;
        "none": race_mix = MIX_NONE;
        default: bench.fail({"unknown race mix ", mix_name});
      endcase

    request_late = bench.dut.u_output_fifo.smp_request;
    force bench.dut.u_output_fifo.u_smp_request_sync.data_in = request_late;
    bench.traffic_on = 1;
    wait (bench.whole_frames >= 2);

    for (int round = 0; round < 8 * RACE_TARGETS; round++) begin
      bench.abandon_mode = round % 3;
      request_delay = REQUEST_DELAY_MOST - 0.5 * real'(race_source.range(0, 4));
      repeat (race_source.range(20, 200))
        @(posedge bench.smp_clock);
      // an idle output ahead of the next header
      if (round % RACE_TARGETS == 0) begin
        bench.traffic_on = 0;
        bench.wait_driver();
        while (bench.frame_open || bench.expecting_frames())
          @(posedge bench.lnk_clock);
        bench.traffic_on = 1;
      end
      race_reset(round % RACE_TARGETS);
    end

    $display("reset race: resets at %0d headers with no frame open and %0d with one, %0d one-word and %0d two-word data entries and %0d trailers, on %0d of 16 entries; %0d edges in the race window",
             race_resets[0], race_resets[1], race_resets[2], race_resets[3], race_resets[4], $countones(race_entries), race_edges);
    foreach (race_resets[target])
      if (race_resets[target] < 4)
        bench.fail($sformatf("only %0d resets met a FIFO write of target %0d", race_resets[target], target));
    wait (bench.whole_frames >= 40);
  endtask

  initial begin : race_run
    wait (bench.outer_run);
    bench.outer_run_taken = 1;
    run_reset_race();
    bench.outer_run_done = 1;
  end

endmodule
