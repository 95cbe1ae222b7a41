// Turku-FC cluster testbench

module eam_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORD_LIMIT = 16384;
  localparam int STEP_LIMIT = 96;
  localparam int FILE_LIMIT = 1024;
  localparam int PRINT_LIMIT = 60;
  localparam int RELEASE_HOLDS = 16;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.0;

  // record kinds
  localparam logic [2:0] KIND_LIST1 = 3'd0;
  localparam logic [2:0] KIND_LIST2 = 3'd1;
  localparam logic [2:0] KIND_OWN = 3'd2;
  localparam logic [2:0] KIND_FPRIME = 3'd3;
  localparam logic [2:0] KIND_FORCE = 3'd4;

  // ring registers
  localparam logic [7:0] REGISTER_CUTOFF_LO = 8'h00;
  localparam logic [7:0] REGISTER_CUTOFF_HI = 8'h01;
  localparam logic [7:0] REGISTER_SHIFT = 8'h02;
  localparam logic [7:0] REGISTER_TABLE_MASK = 8'h03;
  localparam logic [7:0] REGISTER_COMMIT = 8'h04;
  localparam logic [7:0] REGISTER_STATUS = 8'h05;
  localparam logic [7:0] REGISTER_CUT_COUNT = 8'h06;
  localparam logic [7:0] REGISTER_CONFIG_STATE = 8'h07;

  localparam logic [1:0] OPERATION_WRITE = 2'd0;
  localparam logic [1:0] OPERATION_READ = 2'd1;
  localparam logic [1:0] OPERATION_TABLE = 2'd2;

  localparam logic [31:0] STATUS_LOST = 32'h01;
  localparam logic [31:0] STATUS_CUT = 32'h02;
  localparam logic [31:0] STATUS_REFUSED = 32'h04;
  localparam logic [31:0] STATUS_CLAMP = 32'h08;
  localparam logic [31:0] STATUS_SAT = 32'h10;
  localparam logic [31:0] STATUS_RING_BITS = 32'h07;

  localparam logic [31:0] STATE_COMMITTED = 32'h1;
  localparam logic [31:0] STATE_COMPUTE_HAS_IT = 32'h2;
  localparam logic [31:0] STATE_PENDING = 32'h4;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  real clock_period_ns = 0.889;
  real clk_rise_time = 0.0;
  real ring_rise_time = 0.0;
  real rst_n_change_time = 0.0;

  // fabric, ring and scan ports
  logic fab_in_valid = 1'b0;
  logic [127:0] fab_in_data = '0;
  wire fab_in_ready;
  wire fab_out_valid;
  wire [127:0] fab_out_data;
  logic fab_out_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  eam_cluster dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .fab_in_valid(fab_in_valid),
    .fab_in_data(fab_in_data),
    .fab_in_ready(fab_in_ready),
    .fab_out_valid(fab_out_valid),
    .fab_out_data(fab_out_data),
    .fab_out_ready(fab_out_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // compute clock from +period_ns
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    high_ns = $floor(clock_period_ns * 500.0) / 1000.0;
    forever begin
      #(clock_period_ns - high_ns);
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycles = 200000;

  // ring clock, offset so that its edges drift against clk
  // A run may set its phase: one low half period is stretched so that ring_clk
  // rises ring_align_ns after the clk edge of cycle ring_align_cycle.
  longint ring_align_cycle = -1;
  real ring_align_ns = 0.0;
  longint ring_align_edge = -1;
  bit ring_align_late = 1'b0;

  initial begin
    #3.217;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      if (ring_clk || ring_align_cycle < 0) begin
        if (!ring_clk) ring_rise_time = $realtime;
        ring_clk = ~ring_clk;
      end else begin
        do @(posedge clk); while (cycle < ring_align_cycle);
        ring_align_late = cycle != ring_align_cycle;
        #(ring_align_ns);
        ring_align_edge = ring_cycle;
        ring_align_cycle = -1;
        ring_rise_time = $realtime;
        ring_clk = 1'b1;
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // mismatches and check groups
  int error_count = 0;
  int group_start_errors = 0;
  string group_name = "";

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= PRINT_LIMIT) $display("MISMATCH cycle %0d: %s", cycle, message);
    else if (error_count == PRINT_LIMIT + 1) $display("MISMATCH further mismatches are counted but not printed");
  endfunction

  function automatic void begin_group(string name);
    group_name = name;
    group_start_errors = error_count;
  endfunction

  function automatic void end_group();
    if (error_count == group_start_errors) $display("CHECK %s: pass", group_name);
    else $display("CHECK %s: %0d mismatches", group_name, error_count - group_start_errors);
  endfunction

  bit finish_requested = 1'b0;

  // the caller stops here, the run ends in the process below
  task automatic finish_run();
    finish_requested = 1'b1;
    forever @(posedge clk);
  endtask

  initial begin
    wait (finish_requested);
    repeat (40) @(posedge clk);
    report_lookups();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", error_count);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d cycles in check group %s", cycle, group_name);
      $finish;
    end
  end

  // random numbers, own generator so that a run repeats exactly
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_between(int low, int high);
    int unsigned span;
    span = unsigned'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic logic [127:0] random_record();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ------------------------------------------------------------------
  // lookup round trips

  // The sign-off build has no probes, because its bench must not reach inside
  // the design. tb/check_lookup.py builds the bench with tb/lookup_probe.sv,
  // which binds a probe into every tile, and these functions then judge it.
  string run_name = "";
  bit lookups_armed = 1'b0;
  int lookup_limit = 12;
  int probe_count = 0;
  bit probe_present [0:3][0:3];
  int lookup_count [0:3][0:3];
  int lookup_worst [0:3][0:3];

  function automatic void note_probe(int row, int column, string path);
    if (row < 0 || row > 3 || column < 0 || column > 3) begin
      report_error($sformatf("no row and column in the tile path %s", path));
      return;
    end
    probe_present[row][column] = 1'b1;
    probe_count++;
  endfunction

  // The slot scheme fixes a lookup at 2c + 3 cycles, and at 2c + 5 in row 3 with the bend register.
  function automatic void note_lookup(int row, int column, longint cycles);
    int expected;
    expected = 2 * column + 3 + (row == 3 ? 2 : 0);
    if (cycles != expected) report_error($sformatf("lookup of tile (%0d, %0d) took %0d cycles, the tile pipeline gives %0d", row, column, cycles, expected));
    lookup_count[row][column]++;
    if (cycles > lookup_worst[row][column]) lookup_worst[row][column] = int'(cycles);
  endfunction

  function automatic void report_lookups();
    int far;
    if (probe_count == 0) return;
    far = -1;
    for (int column = 0; column < 4; column++) begin
      if (probe_present[3][column]) far = column;
    end
    if (far < 0) begin
      report_error("no lookup probe sits in row 3");
      return;
    end
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        if (lookup_worst[row][column] > lookup_limit) begin
          report_error($sformatf("lookup round trip of tile (%0d, %0d) is %0d cycles, above the limit of %0d", row, column, lookup_worst[row][column], lookup_limit));
        end
      end
    end
    $display("LOOKUP tile (3, %0d): %0d lookups, worst %0d cycles; tile (0, %0d): %0d lookups, worst %0d cycles; limit %0d",
             far, lookup_count[3][far], lookup_worst[3][far], far, lookup_count[0][far], lookup_worst[0][far], lookup_limit);
    if (run_name == "workload") begin
      if (lookup_count[3][far] == 0) report_error($sformatf("the workload made no lookup in tile (3, %0d)", far));
      if (lookup_count[0][far] == 0) report_error($sformatf("the workload made no lookup in tile (0, %0d)", far));
      $display("FIGURE lookup_round_trip_cycles %0d", lookup_worst[3][far]);
    end
  endfunction

  // ------------------------------------------------------------------
  // case files

  string case_name = "";
  logic [31:0] case_header [0:63];
  int case_columns;
  int case_steps;
  logic [46:0] case_cutoff;
  logic [4:0] case_shift;
  logic [4:0] case_eshift;
  int case_in_count [0:19];
  int case_out_count [0:19];
  logic [1:0] case_flags [0:19];

  logic [127:0] table_words [0:255];
  logic [127:0] file_words [0:FILE_LIMIT-1];
  logic [7:0] file_deps [0:FILE_LIMIT-1];

  int table_use [0:127];
  int used_index [$];

  function automatic int count_lines(string path);
    int handle;
    int lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    lines = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() > 1) lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  // a case that can't be read ends the run
  task automatic require_lines(string path, int expected);
    int lines;
    lines = count_lines(path);
    if (lines < 0) begin
      report_error($sformatf("%s is missing", path));
      finish_run();
    end
    if (expected >= 0 && lines != expected) begin
      report_error($sformatf("%s has %0d lines, case.hex gives %0d", path, lines, expected));
      finish_run();
    end
  endtask

  task automatic load_case(string name);
    string path;
    case_name = name;
    path = {"tests/cases/", name, "/case.hex"};
    require_lines(path, -1);
    for (int i = 0; i < 64; i++) case_header[i] = '0;
    $readmemh(path, case_header);
    case_columns = int'(case_header[0]);
    case_cutoff = {case_header[2][14:0], case_header[1]};
    case_shift = case_header[3][4:0];
    case_eshift = case_header[4][4:0];
    case_steps = int'(case_header[5]);
    if (case_steps < 1 || case_steps > 19) begin
      report_error($sformatf("case %s gives %0d steps", name, case_steps));
      finish_run();
    end
    require_lines(path, 6 + 3 * case_steps);
    for (int k = 0; k < case_steps; k++) begin
      case_in_count[k] = int'(case_header[6 + 3 * k]);
      case_out_count[k] = int'(case_header[7 + 3 * k]);
      case_flags[k] = case_header[8 + 3 * k][1:0];
    end
    // the case must match the default COLUMNS of the cluster, which the bench can't see
    if (case_columns != 3 && case_columns != 4) begin
      report_error($sformatf("case %s gives COLUMNS %0d", name, case_columns));
      finish_run();
    end
    $display("CASE %s: COLUMNS %0d, %0d steps, cutoff %h, shift %0d, eshift %0d", name, case_columns, case_steps, case_cutoff, case_shift, case_eshift);
  endtask

  task automatic read_step_inputs(int case_step);
    string base;
    base = $sformatf("tests/cases/%s/step%0d", case_name, case_step);
    require_lines({base, "_in.hex"}, case_in_count[case_step]);
    require_lines({base, "_dep.hex"}, case_in_count[case_step]);
    if (case_in_count[case_step] > FILE_LIMIT) begin
      report_error($sformatf("%s has more than %0d words", base, FILE_LIMIT));
      finish_run();
    end
    $readmemh({base, "_in.hex"}, file_words);
    $readmemh({base, "_dep.hex"}, file_deps);
  endtask

  // table words that the accepted pairs of one step index
  task automatic find_used_indices(int case_step);
    logic [31:0] own_position [0:15][0:2];
    int own_atoms [$];
    int own_total;
    int atom;
    logic [127:0] word;
    longint difference;
    longint distance;
    bit fits;
    int best;

    read_step_inputs(case_step);
    for (int i = 0; i < 128; i++) table_use[i] = 0;
    own_total = 0;
    while (own_total < case_in_count[case_step] && file_words[own_total][127:125] == KIND_OWN) begin
      word = file_words[own_total];
      own_atoms.push_back(word[124:121]);
      own_position[word[124:121]][0] = word[31:0];
      own_position[word[124:121]][1] = word[63:32];
      own_position[word[124:121]][2] = word[95:64];
      own_total++;
    end

    for (int i = own_total; i < case_in_count[case_step]; i++) begin
      word = file_words[i];
      if (word[127:125] != KIND_LIST1 || (word[121] && word[120])) continue;
      foreach (own_atoms[j]) begin
        atom = own_atoms[j];
        fits = 1'b1;
        distance = 0;
        for (int axis = 0; axis < 3; axis++) begin
          difference = longint'($signed(word[axis * 32 +: 32] - own_position[atom][axis]));
          if (difference < -(64'sd1 <<< 23) || difference >= (64'sd1 <<< 23)) fits = 1'b0;
          distance += difference * difference;
        end
        if (fits && distance != 0 && distance < longint'(case_cutoff)) table_use[(distance >> case_shift) & 127]++;
      end
    end

    used_index.delete();
    forever begin
      best = -1;
      for (int i = 0; i < 128; i++) begin
        if (table_use[i] > 0 && (best < 0 || table_use[i] > table_use[best])) best = i;
      end
      if (best < 0) break;
      used_index.push_back(best);
      table_use[best] = -table_use[best];
    end
    for (int i = 0; i < 128; i++) table_use[i] = -table_use[i];
    if (used_index.size() == 0) begin
      report_error($sformatf("step %0d of case %s accepts no pair", case_step, case_name));
      finish_run();
    end
  endtask

  // ------------------------------------------------------------------
  // fabric model: one queue of input words over all steps of the run

  logic [127:0] fabric_word [0:WORD_LIMIT-1];
  logic [7:0] fabric_dep [0:WORD_LIMIT-1];
  int fabric_step [0:WORD_LIMIT-1];
  int fabric_total = 0;
  int fabric_next = 0;
  int step_total = 0;

  int step_case_index [0:STEP_LIMIT-1];
  int step_start [0:STEP_LIMIT-1];
  int step_stop [0:STEP_LIMIT-1];
  int step_own_count [0:STEP_LIMIT-1];
  int step_out_count [0:STEP_LIMIT-1];
  logic [1:0] step_flags [0:STEP_LIMIT-1];
  int step_gap_mode [0:STEP_LIMIT-1];
  int step_ready_mode [0:STEP_LIMIT-1];
  bit step_ignore_deps [0:STEP_LIMIT-1];
  int step_fprime_count [0:STEP_LIMIT-1];
  int step_release_hold [0:STEP_LIMIT-1];
  bit step_released [0:STEP_LIMIT-1];
  bit step_done [0:STEP_LIMIT-1];
  longint first_input_cycle [0:STEP_LIMIT-1];
  longint last_force_cycle [0:STEP_LIMIT-1];

  // held OWN records and lists, and where the step's last force word met ring_clk
  localparam longint HOLD = 64'h7FFF_FFFF_FFFF_FFFF;
  longint own_from_cycle [0:STEP_LIMIT-1];
  longint list_from_cycle [0:STEP_LIMIT-1];
  int own_gap [0:STEP_LIMIT-1];
  longint end_ring_cycle [0:STEP_LIMIT-1];
  real end_ring_phase [0:STEP_LIMIT-1];

  logic [127:0] expected_word [0:STEP_LIMIT-1][0:255];
  bit expected_present [0:STEP_LIMIT-1][0:255];
  bit received [0:STEP_LIMIT-1][0:255];
  int received_count [0:STEP_LIMIT-1];
  longint fprime_cycle [0:STEP_LIMIT-1][0:15];
  int output_step = 0;

  // gap modes: 0 none, 1 random, 2 every length 1 to 7 and held list terminators, 3 lengths 1 to 7 on LIST1 words only
  // ready modes: 0 always, 1 random drops, 2 long stalls and short bursts, 3 every word held 0 to 60 cycles,
  // 4 low from the last F' record until a set number of cycles after the first force word
  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_SWEEP = 2;
  localparam int GAP_SWEEP_LIST1 = 3;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_HOLD = 3;
  localparam int READY_RELEASE = 4;

  int gap_remaining = 0;
  int gap_counter = 0;
  int gap_histogram [0:7];
  int terminator_holds = 0;
  int pause_index = -1;
  logic [127:0] stale_word [0:15];
  int stale_total = 0;
  int stale_next = 0;
  bit offering_stale = 1'b0;
  bit withdraw_offer = 1'b0;
  bit output_hold = 1'b0;
  int stall_remaining = 0;
  int release_remaining = 0;
  bit release_counting = 1'b0;
  int burst_remaining = 0;
  bit output_taken = 1'b0;
  int waiting_step = -1;
  longint wait_deadline = 0;

  bit port_checks_armed = 1'b0;
  bit hold_ready_low = 1'b0;
  longint compute_release_cycle = -100;
  bit out_valid_before = 1'b0;
  bit out_ready_before = 1'b0;
  bit rst_n_before = 1'b0;
  logic [127:0] out_data_before = '0;

  // rst_n gates the two handshakes, so they change at clk edges or with rst_n
  int fabric_port_changes = 0;
  real rst_n_delay_ns = 0.1;
  bit rst_n_placed = 1'b0;

  always @(fab_in_ready or fab_out_valid) begin
    fabric_port_changes++;
    if (port_checks_armed && $realtime != clk_rise_time && $realtime != rst_n_change_time) begin
      report_error($sformatf("fab_in_ready %b, fab_out_valid %b changed %0.3f ns after a clk edge, rst_n %b",
                             fab_in_ready, fab_out_valid, $realtime - clk_rise_time, rst_n));
    end
  end

  function automatic void set_rst_n(logic value);
    rst_n_change_time = $realtime;
    rst_n = value;
  endfunction

  // While clk runs, rst_n changes within 200 ps after a clk edge, as from the router's register.
  task automatic place_rst_n(logic value);
    if (!rst_n_placed) @(posedge clk);
    rst_n_placed = 1'b0;
    #(rst_n_delay_ns);
    set_rst_n(value);
  endtask

  function automatic int output_key(logic [127:0] word);
    if (word[127:125] == KIND_FPRIME) return int'({word[127:121], 1'b0});
    return int'(word[127:120]);
  endfunction

  function automatic string key_name(int key);
    logic [7:0] bits;
    bits = key[7:0];
    if (bits[7:5] == KIND_FPRIME) return $sformatf("F' record of atom %0d", bits[4:1]);
    if (bits[7:5] == KIND_FORCE) return $sformatf("force word %0d of row %0d", bits[2:0], bits[4:3]);
    return $sformatf("word of kind %0d", bits[7:5]);
  endfunction

  task automatic queue_step(int case_step, int gap_mode, int ready_mode, bit interleave, output int step);
    string path;
    int order [$];
    int list_one [$];
    int list_two [$];
    int own;
    int split;
    int head;
    int taken_one;
    int taken_two;
    int key;
    logic [127:0] out_words [0:255];

    if (step_total >= STEP_LIMIT) begin
      report_error("too many steps queued");
      finish_run();
    end
    step = step_total;
    step_total++;
    read_step_inputs(case_step);

    own = 0;
    while (own < case_in_count[case_step] && file_words[own][127:125] == KIND_OWN) own++;
    split = own;
    while (split < case_in_count[case_step] && file_words[split][127:125] != KIND_LIST2) split++;
    for (int i = 0; i < own; i++) order.push_back(i);

    // LIST2 words mixed into the tail of the LIST1 list
    if (interleave) begin
      for (int i = own; i < split; i++) list_one.push_back(i);
      for (int i = split; i < case_in_count[case_step]; i++) list_two.push_back(i);
      head = list_one.size() > 40 ? list_one.size() - 40 : 0;
      for (int i = 0; i < head; i++) order.push_back(list_one[i]);
      taken_one = head;
      taken_two = 0;
      while (taken_one < list_one.size()) begin
        if (taken_two < list_two.size() && random_between(0, 1) == 1) begin
          order.push_back(list_two[taken_two]);
          taken_two++;
        end else begin
          order.push_back(list_one[taken_one]);
          taken_one++;
        end
      end
      while (taken_two < list_two.size()) begin
        order.push_back(list_two[taken_two]);
        taken_two++;
      end
    end else begin
      for (int i = own; i < case_in_count[case_step]; i++) order.push_back(i);
    end

    if (fabric_total + order.size() > WORD_LIMIT) begin
      report_error("fabric queue is full");
      finish_run();
    end
    step_start[step] = fabric_total;
    foreach (order[i]) begin
      fabric_word[fabric_total] = file_words[order[i]];
      fabric_dep[fabric_total] = file_deps[order[i]];
      fabric_step[fabric_total] = step;
      if (file_deps[order[i]] != 8'hff && file_deps[order[i]] > 8'd15) begin
        report_error($sformatf("step %0d word %0d depends on atom %0d", case_step, order[i], file_deps[order[i]]));
      end
      fabric_total++;
    end
    step_stop[step] = fabric_total;

    path = $sformatf("tests/cases/%s/step%0d_out.hex", case_name, case_step);
    require_lines(path, case_out_count[case_step]);
    $readmemh(path, out_words);
    for (int k = 0; k < 256; k++) begin
      expected_present[step][k] = 1'b0;
      received[step][k] = 1'b0;
    end
    step_fprime_count[step] = 0;
    step_release_hold[step] = 0;
    for (int i = 0; i < case_out_count[case_step]; i++) begin
      key = output_key(out_words[i]);
      if (out_words[i][127:125] == KIND_FPRIME) step_fprime_count[step]++;
      if (expected_present[step][key]) report_error($sformatf("%s holds %s twice", path, key_name(key)));
      expected_present[step][key] = 1'b1;
      expected_word[step][key] = out_words[i];
    end

    step_case_index[step] = case_step;
    step_own_count[step] = own;
    step_out_count[step] = case_out_count[case_step];
    step_flags[step] = case_flags[case_step];
    step_gap_mode[step] = gap_mode;
    step_ready_mode[step] = ready_mode;
    step_ignore_deps[step] = interleave;
    step_released[step] = 1'b0;
    step_done[step] = 1'b0;
    received_count[step] = 0;
    first_input_cycle[step] = -1;
    last_force_cycle[step] = -1;
    own_from_cycle[step] = 0;
    list_from_cycle[step] = 0;
    own_gap[step] = 0;
    for (int a = 0; a < 16; a++) fprime_cycle[step][a] = -1;
  endtask

  function automatic bit word_ready(int index);
    int step;
    logic [7:0] dependency;
    step = fabric_step[index];
    dependency = fabric_dep[index];
    if (!step_released[step]) return 1'b0;
    if (index == pause_index) return 1'b0;
    if (index == step_start[step] && cycle < own_from_cycle[step]) return 1'b0;
    if (index == step_start[step] + step_own_count[step] && cycle < list_from_cycle[step]) return 1'b0;
    if (dependency == 8'hff || step_ignore_deps[step]) return 1'b1;
    return fprime_cycle[step][dependency[3:0]] >= 0;
  endfunction

  function automatic int choose_gap(int step, logic [2:0] kind);
    int gap;
    gap = 0;
    case (step_gap_mode[step])
      GAP_RANDOM: gap = random_between(0, 9) < 7 ? 0 : random_between(1, 12);
      GAP_SWEEP: gap = (gap_counter % 7) + 1;
      GAP_SWEEP_LIST1: gap = kind == KIND_LIST1 ? (gap_counter % 7) + 1 : 0;
      default: gap = 0;
    endcase
    gap_counter++;
    if (gap >= 1 && gap <= 7) gap_histogram[gap]++;
    return gap;
  endfunction

  function automatic void take_output(logic [127:0] word);
    int step;
    int key;
    logic [2:0] kind;
    if (output_hold) begin
      report_error($sformatf("fab_out word %h after a compute reset, before the step was sent again", word));
      return;
    end
    if (output_step >= step_total || !step_released[output_step]) begin
      report_error($sformatf("fab_out word %h while no step is running", word));
      return;
    end
    step = output_step;
    kind = word[127:125];
    key = output_key(word);
    if (kind != KIND_FPRIME && kind != KIND_FORCE) begin
      report_error($sformatf("step %0d: fab_out word of kind %0d: %h", step, kind, word));
      return;
    end
    if (!expected_present[step][key]) begin
      report_error($sformatf("step %0d: %s is not expected: seen %h", step, key_name(key), word));
      return;
    end
    if (received[step][key]) begin
      report_error($sformatf("step %0d: %s sent twice: seen %h", step, key_name(key), word));
      return;
    end
    if (word !== expected_word[step][key]) begin
      report_error($sformatf("step %0d: %s: expected %h, seen %h", step, key_name(key), expected_word[step][key], word));
    end
    received[step][key] = 1'b1;
    received_count[step]++;
    if (kind == KIND_FPRIME) fprime_cycle[step][word[124:121]] = cycle;
    if (kind == KIND_FORCE) last_force_cycle[step] = cycle;
    if (received_count[step] == step_out_count[step]) begin
      step_done[step] = 1'b1;
      end_ring_cycle[step] = ring_cycle;
      end_ring_phase[step] = $realtime - ring_rise_time;
      if (step + 1 < step_total && own_gap[step + 1] > 1) own_from_cycle[step + 1] = cycle + own_gap[step + 1] - 1;
      output_step++;
    end
  endfunction

  function automatic void take_input();
    int step;
    int hold;
    if (offering_stale) begin
      stale_next++;
      offering_stale = 1'b0;
      return;
    end
    step = fabric_step[fabric_next];
    if (fabric_next == step_start[step]) begin
      first_input_cycle[step] = cycle;
      output_hold = 1'b0;
    end
    gap_remaining = choose_gap(step, fabric_word[fabric_next][127:125]);
    fabric_next++;
    if (step_gap_mode[step] == GAP_SWEEP && fabric_next < step_stop[step]) begin
      hold = terminator_hold(fabric_next);
      if (hold > 0) begin
        gap_remaining = hold;
        terminator_holds++;
      end
    end
  endfunction

  // A separate list terminator is held back until its list has surely streamed.
  // The drains then find every column due at once and order the densities by
  // answer slot alone, which lets row 3 overtake the rows above it.
  function automatic int terminator_hold(int index);
    logic [127:0] word;
    int earlier;
    word = fabric_word[index];
    if (word[127:125] != KIND_LIST1 && word[127:125] != KIND_LIST2) return 0;
    if (!(word[121] && word[120])) return 0;
    earlier = 0;
    for (int i = step_start[fabric_step[index]]; i < index; i++) begin
      if (fabric_word[i][127:125] == word[127:125]) earlier++;
    end
    return 4 * earlier + 40;
  endfunction

  function automatic void report_missing(int step);
    int missing;
    missing = 0;
    for (int key = 0; key < 256; key++) begin
      if (expected_present[step][key] && !received[step][key]) begin
        missing++;
        if (missing <= 12) report_error($sformatf("step %0d: %s never came: expected %h", step, key_name(key), expected_word[step][key]));
      end
    end
    $display("STEP %0d: %0d of %0d output words missing, %0d of %0d input words taken, fab_in_valid %b fab_in_ready %b",
             step, missing, step_out_count[step], fabric_next - step_start[step], step_stop[step] - step_start[step], fab_in_valid, fab_in_ready);
  endfunction

  function automatic logic next_ready();
    int mode;
    mode = output_step < step_total ? step_ready_mode[output_step] : READY_ALWAYS;
    if (mode != READY_RELEASE) release_counting = 1'b0;
    case (mode)
      READY_RANDOM: return (random_word() % 4) != 0;
      READY_STALLS: begin
        if (stall_remaining > 0) begin
          stall_remaining--;
          return 1'b0;
        end
        if (burst_remaining > 0) begin
          burst_remaining--;
          return 1'b1;
        end
        stall_remaining = random_between(1, 150);
        burst_remaining = random_between(1, 24);
        return 1'b1;
      end
      READY_HOLD: begin
        if (output_taken) stall_remaining = random_between(0, 60);
        if (stall_remaining > 0) begin
          stall_remaining--;
          return 1'b0;
        end
        return 1'b1;
      end
      READY_RELEASE: begin
        if (received_count[output_step] < step_fprime_count[output_step]) begin
          release_counting = 1'b0;
          return 1'b1;
        end
        if (!release_counting) begin
          if (!(fab_out_valid && fab_out_data[127:125] == KIND_FORCE)) return 1'b0;
          release_counting = 1'b1;
          release_remaining = step_release_hold[output_step];
        end
        if (release_remaining > 0) begin
          release_remaining--;
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    bit taken;
    bit offer;
    logic [127:0] next_word;

    // ports while the compute side is in reset
    if (port_checks_armed && !rst_n) begin
      if (fab_in_valid && fab_in_ready) report_error($sformatf("fab_in word %h accepted while rst_n is low", fab_in_data));
      else if (fab_in_ready) report_error("fab_in_ready is high while rst_n is low");
      if (fab_out_valid) report_error($sformatf("fab_out_valid is high while rst_n is low, data %h", fab_out_data));
    end
    if (port_checks_armed && rst_n && fab_in_ready && cycle - compute_release_cycle < 4) begin
      report_error($sformatf("fab_in_ready is high %0d cycles after rst_n rose", cycle - compute_release_cycle));
    end
    if (hold_ready_low && fab_in_ready) report_error("fab_in_ready rose while no configuration was committed");

    // step that does not finish
    if (waiting_step >= 0 && cycle > wait_deadline) begin
      report_missing(waiting_step);
      report_error($sformatf("step %0d did not finish in time", waiting_step));
      waiting_step = -1;
      finish_requested = 1'b1;
    end

    // fab_out holds while stalled
    if (port_checks_armed && rst_n && rst_n_before && out_valid_before && !out_ready_before) begin
      if (!fab_out_valid) report_error($sformatf("fab_out_valid fell while fab_out_ready was low, word %h", out_data_before));
      else if (fab_out_data !== out_data_before) report_error($sformatf("fab_out_data changed while stalled: was %h, now %h", out_data_before, fab_out_data));
    end
    out_valid_before <= fab_out_valid;
    out_ready_before <= fab_out_ready;
    out_data_before <= fab_out_data;
    rst_n_before <= rst_n;

    // outputs are judged only once the power-up reset has acted
    output_taken = port_checks_armed && fab_out_valid && fab_out_ready;
    if (output_taken) take_output(fab_out_data);

    taken = fab_in_valid && fab_in_ready;
    if (taken) take_input();

    // next fab_in word
    if (withdraw_offer) begin
      withdraw_offer = 1'b0;
      fab_in_valid <= 1'b0;
    end else if (!fab_in_valid || taken) begin
      offer = 1'b0;
      next_word = random_record();
      if (gap_remaining > 0) begin
        gap_remaining--;
      end else begin
        if (stale_next < stale_total) begin
          offer = 1'b1;
          next_word = stale_word[stale_next];
          offering_stale = 1'b1;
        end else if (fabric_next < fabric_total && word_ready(fabric_next)) begin
          offer = 1'b1;
          next_word = fabric_word[fabric_next];
        end
      end
      fab_in_valid <= offer;
      fab_in_data <= next_word;
    end

    fab_out_ready <= next_ready();
  end

  // ------------------------------------------------------------------
  // ring master and monitor

  bit ring_checks_armed = 1'b0;
  bit ring_busy = 1'b0;
  bit ring_hold = 1'b0;
  bit ring_flush_pending = 1'b0;
  bit ring_raw = 1'b0;
  int ring_reset_count = 0;
  event ring_header_sampled;

  logic [31:0] ring_current [$];
  logic [31:0] ring_returned_words [$];
  int ring_returned_lengths [$];

  // expected register values while random traffic runs
  logic [31:0] shadow [0:7];

  // ring outputs, which come from registers on ring_clk
  int ring_rises_in_reset = 0;
  bit ring_word_stopped = 1'b0;
  int ring_output_changes = 0;

  always @(negedge ring_rst_n) begin
    ring_rises_in_reset = 0;
    ring_word_stopped = 1'b1;
  end

  always @(ring_out_valid or ring_out_data) begin
    ring_output_changes++;
    if (ring_checks_armed && $realtime != ring_rise_time) begin
      report_error($sformatf("ring_out_valid %b, ring_out_data %h changed %0.3f ns after a ring_clk edge, ring_rst_n %b",
                             ring_out_valid, ring_out_data, $realtime - ring_rise_time, ring_rst_n));
    end
  end

  // The reset may let one more word out, and its data may stay for the cycle after valid falls.
  always @(negedge ring_clk) begin
    if (ring_checks_armed && !ring_rst_n && ring_rises_in_reset >= 2 && ring_out_valid) begin
      report_error($sformatf("ring_out_valid is high after the %0d ring_clk edges since ring_rst_n fell, data %h", ring_rises_in_reset, ring_out_data));
    end
    if (ring_checks_armed && !ring_out_valid && ring_out_data !== 32'h0) begin
      if (ring_word_stopped && !ring_rst_n && ring_rises_in_reset <= 2) ring_word_stopped = 1'b0;
      else report_error($sformatf("ring_out_data is %h while ring_out_valid is low", ring_out_data));
    end
    if (!ring_out_valid && ring_rises_in_reset > 0) ring_word_stopped = 1'b0;
  end

  // Before the first ring_clk edge the outputs hold the registers' power-up state, which means nothing.
  bit ring_clocked = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_rises_in_reset++;
    if (!ring_clocked) begin
      ring_clocked = 1'b1;
    end else if (ring_out_valid) begin
      ring_current.push_back(ring_out_data);
    end else if (ring_current.size() > 0) begin
      ring_returned_lengths.push_back(ring_current.size());
      foreach (ring_current[i]) ring_returned_words.push_back(ring_current[i]);
      ring_current.delete();
    end
  end

  function automatic logic [31:0] ring_header(int hop, int length, logic [1:0] operation, logic [7:0] address);
    logic [15:0] hop_bits;
    logic [5:0] length_bits;
    hop_bits = hop[15:0];
    length_bits = length[5:0];
    return {hop_bits, length_bits, operation, address};
  endfunction

  function automatic logic [31:0] forwarded_header(logic [31:0] header);
    return {header[31:16] - 16'd1, header[15:0]};
  endfunction

  function automatic void ring_flush();
    ring_returned_words.delete();
    ring_returned_lengths.delete();
  endfunction

  function automatic void compare_forwarded(logic [31:0] words [$], logic [31:0] answer [$]);
    if (answer.size() != words.size()) begin
      report_error($sformatf("ring packet with header %h: %0d words sent, %0d forwarded", words[0], words.size(), answer.size()));
      return;
    end
    if (answer[0] !== forwarded_header(words[0])) begin
      report_error($sformatf("forwarded header: expected %h, seen %h", forwarded_header(words[0]), answer[0]));
    end
    for (int i = 1; i < words.size(); i++) begin
      if (answer[i] !== words[i]) report_error($sformatf("forwarded word %0d of header %h: expected %h, seen %h", i, words[0], words[i], answer[i]));
    end
  endfunction

  task automatic ring_idle(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // ring server: every packet goes through this one process
  localparam int REQUEST_PACKET = 0;
  localparam int REQUEST_WRITE = 1;
  localparam int REQUEST_READ = 2;
  localparam int REQUEST_CHECK = 3;

  int request_kind = REQUEST_PACKET;
  logic [7:0] request_address = '0;
  int request_count = 0;
  logic [31:0] request_words [$];
  logic [31:0] request_values [$];
  logic [31:0] request_masks [$];
  string request_label = "";
  int request_limit = -1;
  bit request_immediate = 1'b0;
  bit request_collect = 1'b1;
  bit request_compare = 1'b0;
  bit request_pending = 1'b0;
  logic [31:0] response_words [$];
  logic [31:0] response_values [$];
  bit response_found = 1'b0;
  bit response_intact = 1'b0;

  function automatic string register_name(int address);
    case (address)
      0: return "CUTOFF_LO";
      1: return "CUTOFF_HI";
      2: return "SHIFT";
      3: return "TABLE_MASK";
      4: return "COMMIT";
      5: return "STATUS";
      6: return "CUT_COUNT";
      7: return "CONFIG_STATE";
      default: return $sformatf("address %h", address[7:0]);
    endcase
  endfunction

  initial begin
    logic [31:0] words [$];
    int resets_before;
    int count;
    int waited;
    int length;
    forever begin
      wait (request_pending);
      if (ring_flush_pending) begin
        ring_flush_pending = 1'b0;
        ring_flush();
      end
      resets_before = ring_reset_count;

      // packet
      words = {};
      case (request_kind)
        REQUEST_WRITE: begin
          words.push_back(ring_header(0, request_values.size(), OPERATION_WRITE, request_address));
          foreach (request_values[i]) words.push_back(request_values[i]);
        end
        REQUEST_READ, REQUEST_CHECK: begin
          words.push_back(ring_header(0, request_count, OPERATION_READ, request_address));
          for (int i = 0; i < request_count; i++) words.push_back(32'hDEAD_0000 | i);
        end
        default: words = request_words;
      endcase

      // words, then one idle cycle at least; inputs change 1 ns after the edge to keep clear of it
      count = (request_limit < 0 || request_limit > words.size()) ? words.size() : request_limit;
      for (int i = 0; i < count; i++) begin
        if (!(request_immediate && i == 0)) begin
          @(posedge ring_clk);
          if (i == 1) ->ring_header_sampled;
          #1.0;
        end
        ring_in_valid = 1'b1;
        ring_in_data = words[i];
      end
      if (count > 0) begin
        @(posedge ring_clk);
        if (count == 1) ->ring_header_sampled;
        #1.0;
        ring_in_valid = 1'b0;
        ring_in_data = random_word();
      end

      // forwarded packet
      response_words = {};
      response_values = {};
      response_found = 1'b0;
      if (request_collect) begin
        waited = 0;
        while (ring_returned_lengths.size() == 0 && waited < 12) begin
          @(posedge ring_clk);
          waited++;
        end
        response_found = ring_returned_lengths.size() > 0;
        if (response_found) begin
          length = ring_returned_lengths.pop_front();
          for (int i = 0; i < length; i++) response_words.push_back(ring_returned_words.pop_front());
        end
      end
      response_intact = response_found && ring_reset_count == resets_before && ring_rst_n;

      if (ring_raw) begin
        // the caller reads the monitor itself
      end else if (ring_reset_count != resets_before || !ring_rst_n) begin
        repeat (4) @(posedge ring_clk);
        ring_flush();
      end else if (!request_collect) begin
        // cut packets in bulk
      end else if (!response_found) begin
        report_error($sformatf("ring packet with header %h was not forwarded", words[0]));
      end else if (request_kind == REQUEST_READ || request_kind == REQUEST_CHECK) begin
        if (response_words.size() != request_count + 1) begin
          report_error($sformatf("read of %0d registers from %h: %0d words came back", request_count, request_address, response_words.size()));
          response_intact = 1'b0;
        end else begin
          if (response_words[0] !== forwarded_header(words[0])) report_error($sformatf("forwarded read header: expected %h, seen %h", forwarded_header(words[0]), response_words[0]));
          for (int i = 1; i <= request_count; i++) response_values.push_back(response_words[i]);
          if (request_kind == REQUEST_CHECK) begin
            foreach (request_values[i]) begin
              if ((response_values[i] & request_masks[i]) !== (request_values[i] & request_masks[i])) begin
                report_error($sformatf("%s: %s expected %h, seen %h (mask %h)", request_label, register_name(request_address + i), request_values[i] & request_masks[i], response_values[i], request_masks[i]));
              end
            end
          end
        end
      end else if (request_compare || request_kind == REQUEST_WRITE) begin
        compare_forwarded(words, response_words);
      end
      repeat (random_between(0, 1)) @(posedge ring_clk);
      request_pending = 1'b0;
    end
  end

  logic [31:0] no_words [$];

  task automatic ring_acquire();
    forever begin
      if (!ring_busy && !ring_hold) begin
        ring_busy = 1'b1;
        break;
      end
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_call(input int kind, input logic [7:0] address, input int count, input logic [31:0] values [$], input logic [31:0] masks [$], input string label);
    ring_acquire();
    request_kind = kind;
    request_address = address;
    request_count = count;
    request_values = values;
    request_masks = masks;
    request_label = label;
    request_limit = -1;
    request_immediate = 1'b0;
    request_collect = 1'b1;
    request_compare = 1'b1;
    request_pending = 1'b1;
    wait (!request_pending);
    ring_busy = 1'b0;
  endtask

  // one raw packet; intact is low when a ring reset disturbed it
  task automatic ring_request(input logic [31:0] words [$], input int limit, input bit immediate, input bit collect, input bit compare,
                              output logic [31:0] answer [$], output bit found, output bit intact);
    ring_acquire();
    request_kind = REQUEST_PACKET;
    request_words = words;
    request_limit = limit;
    request_immediate = immediate;
    request_collect = collect;
    request_compare = compare;
    request_pending = 1'b1;
    wait (!request_pending);
    answer = response_words;
    found = response_found;
    intact = response_intact;
    ring_busy = 1'b0;
  endtask

  task automatic ring_exchange(input logic [31:0] words [$]);
    logic [31:0] answer [$];
    bit found;
    bit intact;
    ring_request(words, -1, 1'b0, 1'b1, 1'b1, answer, found, intact);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] values [$]);
    ring_call(REQUEST_WRITE, address, values.size(), values, no_words, "");
  endtask

  task automatic ring_write_single(input logic [7:0] address, input logic [31:0] value);
    ring_call(REQUEST_WRITE, address, 1, {value}, no_words, "");
  endtask

  task automatic expect_registers(input logic [7:0] first, input logic [31:0] expected [$], input logic [31:0] masks [$], input string label);
    ring_call(REQUEST_CHECK, first, expected.size(), expected, masks, label);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string label);
    ring_call(REQUEST_CHECK, address, 1, {expected}, {mask}, label);
  endtask

  // the value reads as all ones when a ring reset disturbed the read
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    ring_call(REQUEST_READ, address, 1, no_words, no_words, "");
    value = response_intact ? response_values[0] : 32'hFFFF_FFFF;
  endtask

  // ------------------------------------------------------------------
  // configuration and tables

  function automatic logic [31:0] shift_word(logic [4:0] shift, logic [4:0] eshift);
    return {19'd0, eshift, 3'd0, shift};
  endfunction

  task automatic write_configuration(input logic [46:0] cutoff, input logic [4:0] shift, input logic [4:0] eshift, input bit commit);
    logic [31:0] values [$];
    values.push_back(cutoff[31:0]);
    values.push_back({17'd0, cutoff[46:32]});
    values.push_back(shift_word(shift, eshift));
    values.push_back(32'hF);
    if (commit) values.push_back(32'h1);
    ring_write(REGISTER_CUTOFF_LO, values);
    shadow[0] = values[0];
    shadow[1] = values[1];
    shadow[2] = values[2];
    shadow[3] = 32'hF;
  endtask

  task automatic wait_config_state(input logic [31:0] expected, input logic [31:0] mask, input string label);
    logic [31:0] value;
    int poll;
    poll = 0;
    read_register(REGISTER_CONFIG_STATE, value);
    while ((value & mask) != (expected & mask) && poll < 60) begin
      read_register(REGISTER_CONFIG_STATE, value);
      poll++;
    end
    if ((value & mask) != (expected & mask)) report_error($sformatf("%s: CONFIG_STATE stays %h, expected %h (mask %h)", label, value, expected, mask));
  endtask

  task automatic wait_transfers_done(input string label);
    wait_config_state(32'h0, STATE_PENDING, label);
  endtask

  task automatic configure(input logic [46:0] cutoff, input logic [4:0] shift, input logic [4:0] eshift);
    write_configuration(cutoff, shift, eshift, 1'b1);
    wait_config_state(STATE_COMMITTED | STATE_COMPUTE_HAS_IT, 32'h7, "configuration");
    shadow[7] = STATE_COMMITTED;
  endtask

  task automatic write_table_words(input int first, input int count, input bit inverted);
    logic [31:0] words [$];
    logic [127:0] value;
    words.push_back(ring_header(0, 4 * count, OPERATION_TABLE, first[7:0]));
    for (int index = first; index < first + count; index++) begin
      value = inverted ? ~table_words[index] : table_words[index];
      for (int part = 0; part < 4; part++) words.push_back(value[part * 32 +: 32]);
    end
    ring_exchange(words);
  endtask

  task automatic load_tables(input string file);
    string path;
    path = {"tests/cases/", case_name, "/", file};
    require_lines(path, 256);
    $readmemh(path, table_words);
    ring_write_single(REGISTER_TABLE_MASK, 32'hF);
    shadow[3] = 32'hF;
    for (int first = 0; first < 256; first += 15) write_table_words(first, first + 15 > 256 ? 256 - first : 15, 1'b0);
    wait_transfers_done("table load");
  endtask

  task automatic power_up();
    for (int i = 0; i < 8; i++) shadow[i] = '0;
    for (int i = 0; i < 8; i++) gap_histogram[i] = 0;
    #1.1;
    ring_rst_n = 1'b0;
    place_rst_n(1'b0);
    repeat (4) @(posedge clk);
    port_checks_armed = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_checks_armed = 1'b1;
    repeat (60) @(posedge clk);
    lookups_armed = 1'b1;
    place_rst_n(1'b1);
    compute_release_cycle = cycle;
    @(posedge ring_clk);
    #1.7;
    ring_rst_n = 1'b1;
    ring_idle(3);
  endtask

  // ------------------------------------------------------------------
  // steps

  task automatic wait_step_done(int step, int limit);
    wait_deadline = cycle + limit;
    waiting_step = step;
    while (!step_done[step]) @(posedge clk);
    waiting_step = -1;
    if (fabric_next < step_stop[step]) begin
      report_error($sformatf("step %0d finished with only %0d of %0d input words taken", step, fabric_next - step_start[step], step_stop[step] - step_start[step]));
    end
  endtask

  // holds the fabric after the OWN records and clears the sticky compute bits,
  // so that STATUS shows this step alone however the ring node keeps them
  task automatic clear_flags_at_start(int step);
    wait_deadline = cycle + 20000;
    waiting_step = step;
    while (!(fabric_next >= pause_index && stale_next >= stale_total && !fab_in_valid)) @(posedge clk);
    waiting_step = -1;
    ring_idle(3);
    ring_write_single(REGISTER_STATUS, STATUS_CLAMP | STATUS_SAT);
    pause_index = -1;
  endtask

  task automatic check_status(int step, logic [31:0] ring_bits, logic [31:0] mask, logic [1:0] also_allowed);
    logic [31:0] expected;
    logic [31:0] alternative;
    logic [31:0] value;
    ring_idle(3);
    read_register(REGISTER_STATUS, value);
    expected = ring_bits | (step_flags[step][0] ? STATUS_CLAMP : 32'h0) | (step_flags[step][1] ? STATUS_SAT : 32'h0);
    alternative = expected | (also_allowed[0] ? STATUS_CLAMP : 32'h0) | (also_allowed[1] ? STATUS_SAT : 32'h0);
    if ((value & mask) !== (expected & mask) && (value & mask) !== (alternative & mask)) begin
      report_error($sformatf("STATUS after step %0d: expected %h, seen %h (mask %h)", step, expected & mask, value & mask, mask));
    end
  endtask

  function automatic void print_step(int step);
    $display("STEP %0d (case %s step %0d): %0d words in, %0d words out, %0d cycles from first input to last force word",
             step, case_name, step_case_index[step], step_stop[step] - step_start[step], step_out_count[step],
             last_force_cycle[step] - first_input_cycle[step] + 1);
  endfunction

  task automatic run_step(int step, bit clear_flags, bit check_flags);
    begin_group($sformatf("step %0d outputs", step));
    if (clear_flags) pause_index = step_start[step] + step_own_count[step];
    step_released[step] = 1'b1;
    if (clear_flags) clear_flags_at_start(step);
    wait_step_done(step, 40000);
    print_step(step);
    end_group();
    if (check_flags) begin
      begin_group($sformatf("step %0d status", step));
      check_status(step, 32'h0, 32'h1F, 2'b00);
      end_group();
    end
  endtask

  // ------------------------------------------------------------------
  // resets

  function automatic void prepare_fabric_for_reset();
    int restart;
    int index;
    restart = output_step;
    if (restart >= step_total || first_input_cycle[restart] < 0) return;
    if (!offering_stale || stale_next >= stale_total) begin
      stale_total = 0;
      stale_next = 0;
      index = fabric_next;
      while (stale_total < 6 && index < fabric_total && index != step_start[fabric_step[index]]) begin
        stale_word[stale_total] = fabric_word[index];
        stale_total++;
        index++;
      end
      index = step_start[restart] + step_own_count[restart];
      while (stale_total < 3 && index < step_stop[restart]) begin
        stale_word[stale_total] = fabric_word[index];
        stale_total++;
        index++;
      end
      if (fab_in_valid) begin
        if (fabric_next == step_start[fabric_step[fabric_next]]) withdraw_offer = 1'b1;
        else offering_stale = 1'b1;
      end
    end
    fabric_next = step_start[restart];
    gap_remaining = 0;
    received_count[restart] = 0;
    for (int key = 0; key < 256; key++) received[restart][key] = 1'b0;
    for (int atom = 0; atom < 16; atom++) fprime_cycle[restart][atom] = -1;
    first_input_cycle[restart] = -1;
    last_force_cycle[restart] = -1;
    output_hold = 1'b1;
    $display("RESET compute reset in cycle %0d: step %0d is sent again after %0d pending words", cycle, restart, stale_total);
  endfunction

  // resets go through one process, so that each sequence exists once
  localparam int RESET_COMPUTE = 1;
  localparam int RESET_RING = 2;
  localparam int RESET_BOTH = 3;
  int reset_request = 0;
  bit reset_pending = 1'b0;
  real reset_length_ns = RESET_NS;

  initial begin
    forever begin
      wait (reset_pending);
      if (reset_request != RESET_RING) begin
        place_rst_n(1'b0);
        prepare_fabric_for_reset();
      end
      if (reset_request == RESET_BOTH) hold_ready_low = 1'b1;
      if (reset_request != RESET_COMPUTE) begin
        ring_rst_n = 1'b0;
        ring_reset_count++;
        ring_hold = 1'b1;
        for (int i = 0; i < 8; i++) shadow[i] = '0;
      end
      #(reset_length_ns);
      if (reset_request != RESET_RING) begin
        place_rst_n(1'b1);
        compute_release_cycle = cycle;
      end
      if (reset_request != RESET_COMPUTE) begin
        ring_rst_n = 1'b1;
        ring_flush_pending = 1'b1;
        repeat (4) @(posedge ring_clk);
        ring_hold = 1'b0;
      end
      reset_pending = 1'b0;
    end
  end

  task automatic reset_pulse(int which);
    reset_request = which;
    reset_pending = 1'b1;
    wait (!reset_pending);
  endtask

  // random register traffic, checked against the shadow registers
  bit traffic_stop = 1'b1;
  bit traffic_uncommitted = 1'b0;
  int traffic_count = 0;

  function automatic logic [31:0] traffic_mask(int address);
    case (address)
      0: return 32'hFFFF_FFFF;
      1: return 32'h0000_7FFF;
      2: return 32'h0000_1F1F;
      3: return 32'h0000_000F;
      5: return STATUS_RING_BITS;
      6: return 32'h0000_00FF;
      7: return STATE_COMMITTED;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  initial begin
    logic [31:0] words [$];
    logic [31:0] answer [$];
    logic [31:0] values [$];
    logic [31:0] expected [$];
    logic [31:0] masks [$];
    logic [7:0] address;
    bit found;
    bit intact;
    int count;
    forever begin
      wait (!traffic_stop);
      words = {};
      values = {};
      case (random_between(0, 7))
        0, 1: begin
          address = random_between(0, 9);
          count = random_between(1, 6);
          expected = {};
          masks = {};
          for (int i = 0; i < count; i++) begin
            expected.push_back(address + i < 8 ? shadow[address + i] : 32'h0);
            masks.push_back(traffic_mask(address + i));
          end
          expect_registers(address, expected, masks, "random traffic");
        end
        2: begin
          values.push_back(random_between(0, 15));
          words = {ring_header(0, 1, OPERATION_WRITE, REGISTER_TABLE_MASK), values[0]};
          ring_request(words, -1, 1'b0, 1'b1, 1'b1, answer, found, intact);
          if (intact) shadow[3] = values[0];
        end
        3: begin
          words = {ring_header(0, 1, OPERATION_WRITE, REGISTER_CUT_COUNT), random_word()};
          ring_exchange(words);
        end
        4: begin
          words = {ring_header(0, 1, OPERATION_WRITE, REGISTER_STATUS), STATUS_RING_BITS};
          ring_exchange(words);
        end
        5: begin
          words = {ring_header(0, 1, OPERATION_WRITE, random_between(8, 255)), random_word()};
          ring_exchange(words);
        end
        6: begin
          count = random_between(0, 5);
          words.push_back(ring_header(random_between(1, 5), count, random_between(0, 1), random_between(0, 7)));
          for (int i = 0; i < count; i++) words.push_back(random_word());
          ring_exchange(words);
        end
        default: begin
          if (traffic_uncommitted) begin
            values = {random_word(), random_between(0, 32'h3FFF), shift_word(random_between(0, 31), random_between(0, 31))};
            words = {ring_header(0, 3, OPERATION_WRITE, REGISTER_CUTOFF_LO), values[0], values[1], values[2]};
            ring_request(words, -1, 1'b0, 1'b1, 1'b1, answer, found, intact);
            if (intact) begin
              shadow[0] = values[0];
              shadow[1] = values[1];
              shadow[2] = values[2];
            end
          end
        end
      endcase
      traffic_count++;
      ring_idle(random_between(1, 3));
    end
  end

  task automatic reset_in_step(int which, int step, int after_cycles);
    longint deadline;
    deadline = cycle + 20000;
    while (first_input_cycle[step] < 0 && cycle < deadline) @(posedge clk);
    repeat (after_cycles) @(posedge clk);
    #(0.05 + random_between(0, 700) / 1000.0);
    reset_pulse(which);
  endtask

  // ------------------------------------------------------------------
  // table writes of the reload run

  localparam string WRITES_CASE = "tests/cases/table_writes";

  logic [127:0] table_first [0:255];
  logic [127:0] table_second [0:255];
  bit read_first [0:255];
  bit read_second [0:255];
  bit written_in_step [0:255];
  int masked_words [$];

  // a list of table word indices after a comment line
  task automatic read_index_list(input string path, output int indices [$]);
    logic [7:0] values [0:255];
    int lines;
    lines = count_lines(path);
    if (lines < 2 || lines > 257) begin
      report_error($sformatf("%s holds %0d lines, not a comment and 1 to 256 indices", path, lines));
      finish_run();
    end
    $readmemh(path, values);
    indices = {};
    for (int i = 0; i < lines - 1; i++) indices.push_back(int'(values[i]));
  endtask

  task automatic read_flags(input string path, output logic [1:0] flags [2]);
    logic [7:0] values [0:1];
    require_lines(path, 3);
    $readmemh(path, values);
    flags[0] = values[0][1:0];
    flags[1] = values[1][1:0];
  endtask

  // expected outputs of a queued step from a file after a comment line
  task automatic replace_expected(input int step, input string path, input logic [1:0] flags);
    logic [127:0] out_words [0:255];
    int key;
    require_lines(path, step_out_count[step] + 1);
    $readmemh(path, out_words);
    for (int k = 0; k < 256; k++) expected_present[step][k] = 1'b0;
    for (int i = 0; i < step_out_count[step]; i++) begin
      key = output_key(out_words[i]);
      if (expected_present[step][key]) report_error($sformatf("%s holds %s twice", path, key_name(key)));
      expected_present[step][key] = 1'b1;
      expected_word[step][key] = out_words[i];
    end
    step_flags[step] = flags;
  endtask

  function automatic longint first_fprime_cycle(int step);
    longint first;
    first = -1;
    for (int atom = 0; atom < 16; atom++) begin
      if (fprime_cycle[step][atom] >= 0 && (first < 0 || fprime_cycle[step][atom] < first)) first = fprime_cycle[step][atom];
    end
    return first;
  endfunction

  task automatic write_table_value(input int index, input logic [127:0] value);
    logic [31:0] words [$];
    words.push_back(ring_header(0, 4, OPERATION_TABLE, index[7:0]));
    for (int part = 0; part < 4; part++) words.push_back(value[part * 32 +: 32]);
    ring_exchange(words);
  endtask

  longint first_write_done = -1;
  longint last_write_done = -1;

  // One word a packet, each sent once the last has crossed, from the first list
  // word on. A word counts as written during the step only if its transfer ended
  // before the last output word. The idle ring cycle after each word lets the
  // step's own ring traffic in.
  task automatic write_during_step(input int step, input int order [$], output int during, output int shown);
    longint deadline;
    int index;
    during = 0;
    shown = 0;
    deadline = cycle + 20000;
    while (fabric_next <= step_start[step] + step_own_count[step] && cycle < deadline) @(posedge clk);
    foreach (order[i]) begin
      if (step_done[step]) break;
      index = order[i];
      write_table_value(index, table_second[index]);
      wait_transfers_done("table write during a step");
      if (!step_done[step]) begin
        written_in_step[index] = 1'b1;
        during++;
        if (read_second[index]) shown++;
        if (first_write_done < 0) first_write_done = cycle;
        last_write_done = cycle;
      end
      ring_idle(1);
    end
  endtask

  // table words in packets of up to 15, the skipped words left out
  task automatic write_table_except(input bit skip [0:255]);
    int first;
    int count;
    first = 0;
    while (first < 256) begin
      if (skip[first]) begin
        first++;
        continue;
      end
      count = 1;
      while (first + count < 256 && !skip[first + count] && count < 15) count++;
      write_table_words(first, count, 1'b0);
      first += count;
    end
  endtask

  // one row to table A or B with a mask of that row alone, carrying the words of
  // masked_words.hex where the tables differ
  task automatic write_row_table(input int row, input bit to_first);
    bit skip [0:255];
    for (int i = 0; i < 256; i++) begin
      skip[i] = 1'b1;
      table_words[i] = to_first ? table_first[i] : table_second[i];
    end
    foreach (masked_words[i]) skip[masked_words[i]] = table_first[masked_words[i]] === table_second[masked_words[i]];
    ring_write_single(REGISTER_TABLE_MASK, 32'(1 << row));
    write_table_except(skip);
    wait_transfers_done($sformatf("table of row %0d", row));
    $display("TABLE row %0d written with table %s under mask %h", row, to_first ? "A" : "B", 4'(1 << row));
  endtask

  // ------------------------------------------------------------------
  // runs

  task automatic test_workload();
    int last;
    last = step_total - 1;
    if (last < 1) begin
      report_error("the workload needs at least two steps to measure a later one");
      finish_run();
    end
    for (int step = 0; step < last; step++) run_step(step, 1'b1, 1'b1);

    // the measured step runs with no pause in its fabric
    begin_group($sformatf("step %0d outputs", last));
    step_released[last] = 1'b1;
    wait_step_done(last, 40000);
    print_step(last);
    end_group();
    begin_group($sformatf("step %0d status", last));
    check_status(last, 32'h0, 32'h1F, step_flags[last - 1]);
    end_group();
    $display("FIGURE step_cycles %0d", last_force_cycle[last] - first_input_cycle[last] + 1);
  endtask

  task automatic test_stalls();
    int last;
    int index;
    int step;
    last = step_total - 1;

    // the OWN records of each step wait on the fabric while the step before it runs
    begin_group("stalled streams");
    pause_index = step_start[last] + step_own_count[last];
    for (int step = 0; step <= last; step++) step_released[step] = 1'b1;
    wait_step_done(0, 60000);
    print_step(0);
    // table writes of unchanged words while the tiles read the tables
    for (int i = 0; i < 4; i++) begin
      index = random_between(0, 255);
      write_table_words(index, 1, 1'b0);
      wait_transfers_done("table write during a step");
    end
    for (int step = 1; step < last; step++) begin
      wait_step_done(step, 60000);
      print_step(step);
    end
    for (int step = 1; step <= last; step++) begin
      if (first_input_cycle[step] >= 0 && first_input_cycle[step] <= last_force_cycle[step - 1]) begin
        report_error($sformatf("OWN of step %0d taken in cycle %0d, before the last force word of step %0d in cycle %0d", step, first_input_cycle[step], step - 1, last_force_cycle[step - 1]));
      end
    end
    end_group();

    begin_group("last stalled step and status");
    clear_flags_at_start(last);
    wait_step_done(last, 60000);
    print_step(last);
    check_status(last, 32'h0, 32'h1F, 2'b00);
    end_group();

    // fab_out released at each cycle of the force drains
    // With fab_out held since the last F' record, the output order is nearly full when it
    // opens. We try every release cycle once, because the order's last entries are written
    // from the same cycle's completed words only when a word leaves in that cycle.
    for (int hold = 0; hold < RELEASE_HOLDS; hold++) begin
      queue_step(hold % case_steps, GAP_NONE, READY_RELEASE, 1'b0, step);
      step_release_hold[step] = hold;
      run_step(step, 1'b1, 1'b1);
    end
  endtask

  task automatic test_steps();
    for (int step = 0; step < step_total; step++) begin
      // the second step meets each gap length at other words
      if (step == 1) gap_counter = 3;
      run_step(step, 1'b1, 1'b1);
    end
  endtask

  task automatic test_gaps();
    test_steps();
    begin_group("gap lengths 1 to 7");
    for (int gap = 1; gap <= 7; gap++) begin
      if (gap_histogram[gap] == 0) report_error($sformatf("no fab_in gap of %0d cycles was made", gap));
    end
    $display("GAPS lengths 1 to 7 used %0d %0d %0d %0d %0d %0d %0d times", gap_histogram[1], gap_histogram[2], gap_histogram[3],
             gap_histogram[4], gap_histogram[5], gap_histogram[6], gap_histogram[7]);
    $display("GAPS %0d list terminators held until their list had streamed", terminator_holds);
    if (terminator_holds == 0) report_error("no list of the run ends with a separate terminator to hold back");
    end_group();
  endtask

  task automatic test_reload();
    int target;
    int complete;
    int during;
    int shown;
    int reads_first [$];
    int reads_second [$];
    int order [$];
    logic [1:0] masked_flags [2];
    logic [31:0] expected [$];
    logic [31:0] masks [$];
    logic [31:0] words [$];
    logic [46:0] too_far;

    begin_group("register read back");
    expected = {case_cutoff[31:0], 32'(case_cutoff[46:32]), shift_word(case_shift, case_eshift), 32'hF, 32'h0, 32'h0, 32'h0, 32'h3, 32'h0, 32'h0};
    masks = {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    expect_registers(REGISTER_CUTOFF_LO, expected, masks, "read back");
    end_group();

    // refused values stay in the ring registers while step 0 runs
    begin_group("refused configuration");
    too_far = case_shift < 23 ? (47'd1 << (23 + case_shift)) + 47'd1 : (47'd1 << 46) + 47'd1;
    write_configuration(too_far, case_shift, case_eshift, 1'b1);
    ring_idle(4);
    expect_register(REGISTER_STATUS, STATUS_REFUSED, 32'h1F, "cutoff above 2^(23 + shift)");
    expect_register(REGISTER_CONFIG_STATE, 32'h3, 32'h7, "after a refused COMMIT");
    ring_write_single(REGISTER_STATUS, STATUS_REFUSED);
    expect_register(REGISTER_STATUS, 32'h0, 32'h1F, "REFUSED cleared");
    write_configuration((47'd1 << 46) + 47'd1, 5'd31, case_eshift, 1'b1);
    ring_idle(4);
    expect_register(REGISTER_STATUS, STATUS_REFUSED, 32'h1F, "cutoff above 2^46");
    ring_write_single(REGISTER_STATUS, STATUS_REFUSED);
    end_group();

    // Table B goes into the words that step 0 does not read while it runs, those
    // that step 1 reads first. The step's own lookups must not notice.
    begin_group("table data of the reload run");
    read_index_list({WRITES_CASE, "/step0_reads.hex"}, reads_first);
    read_index_list({WRITES_CASE, "/step1_reads.hex"}, reads_second);
    read_index_list({WRITES_CASE, "/masked_words.hex"}, masked_words);
    read_flags({WRITES_CASE, "/flags.hex"}, masked_flags);
    require_lines({"tests/cases/", case_name, "/table_b.hex"}, 256);
    $readmemh({"tests/cases/", case_name, "/table_b.hex"}, table_second);
    for (int i = 0; i < 256; i++) begin
      table_first[i] = table_words[i];
      read_first[i] = 1'b0;
      read_second[i] = 1'b0;
      written_in_step[i] = 1'b0;
    end
    foreach (reads_first[i]) read_first[reads_first[i]] = 1'b1;
    foreach (reads_second[i]) read_second[reads_second[i]] = 1'b1;
    for (int i = 0; i < 256; i++) if (!read_first[i] && read_second[i]) order.push_back(i);
    for (int i = 0; i < 256; i++) if (!read_first[i] && !read_second[i]) order.push_back(i);
    end_group();

    fork
      run_step(0, 1'b1, 1'b1);
      write_during_step(0, order, during, shown);
    join

    begin_group("table writes during step 0");
    $display("TABLE %0d words of table B written while step 0 ran, %0d of them read by step 1", during, shown);
    if (during > 0) begin
      $display("TABLE their transfers ended in cycles %0d to %0d of step 0, its first F' record left in cycle %0d and its last force word in cycle %0d",
               first_write_done - first_input_cycle[0], last_write_done - first_input_cycle[0], first_fprime_cycle(0) - first_input_cycle[0],
               last_force_cycle[0] - first_input_cycle[0]);
    end
    if (shown == 0) report_error("no word that step 1 reads was written while step 0 ran");
    end_group();

    begin_group("configuration again");
    configure(case_cutoff, case_shift, case_eshift);
    expect_register(REGISTER_STATUS, 32'h0, 32'h1F, "accepted COMMIT");
    end_group();

    // the rest of table B, apart from the words written during step 0
    begin_group("table reload");
    for (int i = 0; i < 256; i++) table_words[i] = table_second[i];
    write_table_except(written_in_step);
    wait_transfers_done("table reload");
    target = used_index[0];
    if (target == 0 && used_index.size() > 1) target = used_index[1];

    // no table selected, so this word must not land
    ring_write_single(REGISTER_TABLE_MASK, 32'h0);
    write_table_words(target, 1, 1'b1);
    wait_transfers_done("write with an empty mask");
    ring_write_single(REGISTER_TABLE_MASK, 32'hF);

    // a cut packet whose second, incomplete word would land on a used index
    complete = target > 0 ? target - 1 : target + 1;
    words.push_back(ring_header(0, 8, OPERATION_TABLE, complete[7:0]));
    for (int part = 0; part < 4; part++) words.push_back(table_words[complete][part * 32 +: 32]);
    words.push_back(~table_words[target][31:0]);
    words.push_back(~table_words[target][63:32]);
    ring_exchange(words);
    ring_idle(2);
    wait_transfers_done("cut table packet");
    expect_register(REGISTER_STATUS, STATUS_CUT, 32'h1F, "cut table packet");
    expect_register(REGISTER_CUT_COUNT, 32'h1, 32'hFF, "cut table packet");
    ring_write_single(REGISTER_STATUS, STATUS_CUT);
    ring_write_single(REGISTER_CUT_COUNT, 32'h0);
    expect_register(REGISTER_CUT_COUNT, 32'h0, 32'hFF, "CUT_COUNT cleared");
    $display("TABLE cut packet completes word %0d and cuts word %0d (%0d accepted pairs index it)", complete, target, table_use[target]);
    end_group();

    run_step(1, 1'b1, 1'b1);

    // Steps 2 and 3 repeat steps 0 and 1 with tables that differ by row, each row
    // written with a table mask of its own.
    replace_expected(2, {WRITES_CASE, "/step2_out.hex"}, masked_flags[0]);
    replace_expected(3, {WRITES_CASE, "/step3_out.hex"}, masked_flags[1]);

    begin_group("table masks of rows 0 and 2");
    write_row_table(0, 1'b1);
    write_row_table(2, 1'b1);
    end_group();
    run_step(2, 1'b1, 1'b1);

    begin_group("table masks of rows 0 to 3");
    write_row_table(0, 1'b0);
    write_row_table(2, 1'b0);
    write_row_table(1, 1'b1);
    write_row_table(3, 1'b1);
    end_group();
    run_step(3, 1'b1, 1'b1);
  endtask

  task automatic test_ring();
    logic [31:0] expected [$];
    logic [31:0] masks [$];
    logic [31:0] words [$];
    logic [31:0] answer [$];
    logic [31:0] values [$];
    logic [31:0] pattern;
    bit intact;
    bit found;
    int partial;

    for (int i = 0; i < 10; i++) masks.push_back(32'hFFFF_FFFF);

    begin_group("register write and read");
    values = {32'h1234_5678, 32'h0000_3A5C, 32'h0000_0D14, 32'h0000_0009};
    ring_write(REGISTER_CUTOFF_LO, values);
    expected = {32'h1234_5678, 32'h0000_3A5C, 32'h0000_0D14, 32'h0000_0009, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    expect_registers(REGISTER_CUTOFF_LO, expected, masks, "after power-up");
    end_group();

    begin_group("COMMIT and its range checks");
    write_configuration(47'd1 << 43, 5'd20, 5'd9, 1'b1);
    wait_config_state(32'h3, 32'h7, "COMMIT at exactly 2^(23 + shift)");
    expect_register(REGISTER_STATUS, 32'h0, 32'h1F, "COMMIT at exactly 2^(23 + shift)");
    expect_register(REGISTER_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT reads 0");
    write_configuration((47'd1 << 43) + 47'd1, 5'd20, 5'd9, 1'b1);
    ring_idle(4);
    expect_register(REGISTER_STATUS, STATUS_REFUSED, 32'h1F, "cutoff above 2^(23 + shift)");
    expect_register(REGISTER_CONFIG_STATE, 32'h3, 32'h7, "after a refused COMMIT");
    ring_write_single(REGISTER_STATUS, STATUS_REFUSED);
    expect_register(REGISTER_STATUS, 32'h0, 32'h1F, "REFUSED written 1");
    write_configuration((47'd1 << 46) + 47'd1, 5'd31, 5'd9, 1'b1);
    ring_idle(4);
    expect_register(REGISTER_STATUS, STATUS_REFUSED, 32'h1F, "cutoff above 2^46");
    ring_write_single(REGISTER_STATUS, STATUS_REFUSED);
    write_configuration(47'd1 << 46, 5'd23, 5'd9, 1'b1);
    wait_config_state(32'h3, 32'h7, "COMMIT at exactly 2^46");
    expect_register(REGISTER_STATUS, 32'h0, 32'h1F, "COMMIT at exactly 2^46");
    // a packet from SHIFT to COMMIT commits with the cutoff already held
    values = {shift_word(5'd24, 5'd3), 32'h5, 32'h1};
    ring_write(REGISTER_SHIFT, values);
    wait_config_state(32'h3, 32'h7, "COMMIT in a packet from SHIFT");
    expect_register(REGISTER_STATUS, 32'h0, 32'h1F, "COMMIT in a packet from SHIFT");
    end_group();

    begin_group("hop count and unused addresses");
    words = {ring_header(1, 1, OPERATION_WRITE, REGISTER_CUTOFF_LO), 32'hBAD0_0001};
    ring_exchange(words);
    words = {ring_header(3, 3, OPERATION_READ, REGISTER_CUTOFF_LO), 32'h1111_1111, 32'h2222_2222, 32'h3333_3333};
    ring_exchange(words);
    values = {32'hFFFF_FFFF, 32'h1234_0000, 32'h5555_AAAA};
    ring_write(8'h08, values);
    ring_write_single(8'hFF, 32'h0BAD_0BAD);
    ring_write_single(REGISTER_CONFIG_STATE, 32'h0);
    expected = {32'h0000_0000, 32'h0000_4000, shift_word(5'd24, 5'd3), 32'h5, 32'h0, 32'h0, 32'h0, 32'h3, 32'h0, 32'h0};
    expect_registers(REGISTER_CUTOFF_LO, expected, masks, "after hop and unused writes");
    expect_register(8'hFF, 32'h0, 32'hFFFF_FFFF, "unused address");
    end_group();

    begin_group("cut packets");
    words = {ring_header(0, 3, OPERATION_WRITE, REGISTER_CUTOFF_LO), 32'h0000_0777, 32'h0000_0001};
    ring_exchange(words);
    ring_idle(2);
    expected = {32'h0000_0777, 32'h0000_0001, shift_word(5'd24, 5'd3), 32'h5, 32'h0, STATUS_CUT, 32'h1, 32'h3};
    expect_registers(REGISTER_CUTOFF_LO, expected, masks, "register write cut after two words");
    ring_write_single(REGISTER_STATUS, STATUS_CUT);
    expect_register(REGISTER_STATUS, 32'h0, 32'h1F, "CUT written 1");
    expect_register(REGISTER_CUT_COUNT, 32'h1, 32'hFF, "CUT_COUNT kept after CUT is cleared");
    words = {ring_header(0, 4, OPERATION_READ, REGISTER_CUTOFF_LO)};
    ring_exchange(words);
    expect_register(REGISTER_CUT_COUNT, 32'h2, 32'hFF, "read packet with its header only");
    ring_write_single(REGISTER_CUT_COUNT, 32'h0000_0055);
    expect_register(REGISTER_CUT_COUNT, 32'h0, 32'hFF, "CUT_COUNT written");

    // the count saturates at 255
    for (int i = 0; i < 260; i++) begin
      words = {ring_header(0, 2, OPERATION_WRITE, 8'h20), random_word()};
      ring_request(words, -1, 1'b0, 1'b0, 1'b0, answer, found, intact);
    end
    ring_idle(4);
    if (ring_returned_lengths.size() != 260) report_error($sformatf("260 cut packets sent, %0d forwarded", ring_returned_lengths.size()));
    ring_flush();
    expect_register(REGISTER_CUT_COUNT, 32'hFF, 32'hFF, "260 cut packets");
    ring_write_single(REGISTER_CUT_COUNT, 32'h0);
    ring_write_single(REGISTER_STATUS, STATUS_CUT);
    expect_register(REGISTER_CUT_COUNT, 32'h0, 32'hFF, "CUT_COUNT written after saturation");
    end_group();

    // every data word would be a valid header of a TABLE_MASK write
    pattern = ring_header(0, 1, OPERATION_WRITE, REGISTER_TABLE_MASK);

    begin_group("ring reset and a packet in its first cycle");
    @(posedge ring_clk);
    #2.9;
    ring_busy = 1'b1;
    ring_rst_n = 1'b0;
    ring_reset_count++;
    #(RESET_NS);
    ring_rst_n = 1'b1;
    ring_busy = 1'b0;
    words = {pattern, pattern, pattern, pattern, pattern, 32'h0000_000A};
    ring_raw = 1'b1;
    ring_request(words, -1, 1'b1, 1'b1, 1'b0, answer, found, intact);
    ring_raw = 1'b0;
    if (found) report_error($sformatf("a packet sent in the first cycle after ring_rst_n rose was forwarded: %0d words, first %h", answer.size(), answer[0]));
    ring_flush();
    expected = {32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    masks[7] = STATE_COMMITTED | STATE_PENDING;
    expect_registers(REGISTER_CUTOFF_LO, expected, masks, "after a ring reset");
    end_group();

    begin_group("ring reset in mid-packet");
    words = {ring_header(0, 14, OPERATION_WRITE, 8'h08)};
    for (int i = 0; i < 14; i++) words.push_back(pattern);
    ring_raw = 1'b1;
    fork
      ring_request(words, -1, 1'b0, 1'b0, 1'b0, answer, found, intact);
      begin
        @(ring_header_sampled);
        repeat (3) @(posedge ring_clk);
        #2.3;
        ring_rst_n = 1'b0;
        ring_reset_count++;
        #(RESET_NS);
        ring_rst_n = 1'b1;
      end
    join
    ring_raw = 1'b0;
    ring_idle(3);
    if (ring_returned_lengths.size() == 0) begin
      report_error("the words forwarded before the ring reset are missing");
    end else begin
      partial = ring_returned_lengths.pop_front();
      answer = {};
      for (int i = 0; i < partial; i++) answer.push_back(ring_returned_words.pop_front());
      if (partial >= words.size()) report_error($sformatf("all %0d words of a packet cut by a ring reset were forwarded", partial));
      if (answer[0] !== forwarded_header(words[0])) report_error($sformatf("forwarded header before the reset: expected %h, seen %h", forwarded_header(words[0]), answer[0]));
      for (int i = 1; i < partial && i < words.size(); i++) begin
        if (answer[i] !== words[i]) report_error($sformatf("forwarded word %0d before the reset: expected %h, seen %h", i, words[i], answer[i]));
      end
      $display("RING %0d of %0d words forwarded before the ring reset", partial, words.size());
    end
    if (ring_returned_lengths.size() != 0) report_error($sformatf("%0d words forwarded after a ring reset before an idle cycle", ring_returned_lengths[0]));
    ring_flush();
    ring_write_single(REGISTER_CUTOFF_LO, 32'hCAFE_0001);
    expected = {32'hCAFE_0001, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    expect_registers(REGISTER_CUTOFF_LO, expected, masks, "after a ring reset in mid-packet");
    end_group();
  endtask

  // a compute reset, then a ring reset, in every clk cycle around a table word transfer
  task automatic test_transfer();
    logic [31:0] words [$];
    logic [31:0] value;
    logic [31:0] expected [$];
    logic [31:0] masks [$];
    int index;
    int position;
    int lost;
    bit ring_side;
    bit found;

    $display("TRANSFER sweeps use %0d table words that step 0 reads", used_index.size());
    watchdog_cycles = 400000;
    position = 0;
    lost = 0;

    for (int sweep = 0; sweep < 2; sweep++) begin
      ring_side = sweep == 1;
      begin_group(ring_side ? "ring reset in every cycle of a transfer" : "compute reset in every cycle of a transfer");
      for (int offset = -6; offset <= 46; offset++) begin
        index = used_index[position % used_index.size()];
        position++;

        // the word is spoilt first, so that a transfer lost without LOST shows in the last step
        if (!ring_side) begin
          write_table_words(index, 1, 1'b1);
          wait_transfers_done("word before the reset");
        end

        words = {ring_header(0, 4, OPERATION_TABLE, index[7:0])};
        for (int part = 0; part < 4; part++) words.push_back(table_words[index][part * 32 +: 32]);
        fork
          ring_exchange(words);
          begin
            @(ring_header_sampled);
            // the last data word is sampled four ring cycles after the header
            #(4.0 * RING_PERIOD_NS + offset * clock_period_ns + 0.31);
            reset_pulse(ring_side ? RESET_RING : RESET_COMPUTE);
          end
        join

        // the word already holds its value, so only a stray write can spoil it
        if (ring_side) begin
          ring_write_single(REGISTER_TABLE_MASK, 32'hF);
          wait_transfers_done("after a ring reset");
          read_register(REGISTER_STATUS, value);
          if ((value & ~STATUS_LOST) != 0) report_error($sformatf("STATUS %h after a ring reset at offset %0d", value, offset));
          if (value[0]) lost++;
        end else begin
          wait_config_state(STATE_COMPUTE_HAS_IT, STATE_COMPUTE_HAS_IT | STATE_PENDING, $sformatf("configuration sent again after a compute reset at offset %0d", offset));
          read_register(REGISTER_STATUS, value);
          if ((value & (STATUS_CUT | STATUS_REFUSED)) != 0) report_error($sformatf("STATUS %h after a compute reset at offset %0d", value, offset));
          if (value[0]) begin
            lost++;
            ring_write_single(REGISTER_STATUS, STATUS_LOST);
            expect_register(REGISTER_STATUS, 32'h0, STATUS_LOST, "LOST written 1");
            write_table_words(index, 1, 1'b0);
            wait_transfers_done("word sent again");
          end
        end
      end
      if (!ring_side) begin
        $display("TRANSFER %0d of 53 compute resets showed LOST", lost);
        if (lost == 0) report_error("no compute reset during a table word transfer showed LOST");
      end else begin
        $display("TRANSFER %0d of 53 ring resets left LOST set", lost);
      end
      lost = 0;
      end_group();
    end

    // The compute reset reaches the ring node just before the first table word
    // completes, so that word must wait in the node until the reset has ended.
    // The long reset also meets the second word, which may be dropped with LOST.
    begin_group("table words held through a compute reset");
    // the ring resets above cleared the committed configuration
    configure(case_cutoff, case_shift, case_eshift);
    for (int trial = 0; trial < 2; trial++) begin
      index = used_index[trial % used_index.size()];
      if (index > 125) index = 125;
      write_table_words(index, 3, 1'b1);
      wait_transfers_done("words before the reset");
      words = {ring_header(0, 12, OPERATION_TABLE, index[7:0])};
      for (int word = index; word < index + 3; word++) begin
        for (int part = 0; part < 4; part++) words.push_back(table_words[word][part * 32 +: 32]);
      end
      reset_length_ns = trial == 0 ? RESET_NS : 2.5 * RESET_NS;
      fork
        ring_exchange(words);
        begin
          @(ring_header_sampled);
          @(posedge ring_clk);
          #3.0;
          reset_pulse(RESET_COMPUTE);
        end
      join
      reset_length_ns = RESET_NS;
      wait_config_state(STATE_COMPUTE_HAS_IT, STATE_COMPUTE_HAS_IT | STATE_PENDING, $sformatf("configuration sent again after the reset of trial %0d", trial));
      read_register(REGISTER_STATUS, value);
      if ((value & (STATUS_CUT | STATUS_REFUSED)) != 0) report_error($sformatf("STATUS %h after the reset of trial %0d", value, trial));
      if (trial == 0 && value[0]) report_error("LOST after a compute reset that ended no transfer");
      $display("TRANSFER words %0d to %0d held through a %0.0f ns compute reset, LOST %b", index, index + 2, trial == 0 ? RESET_NS : 2.5 * RESET_NS, value[0]);
      if (value[0]) begin
        ring_write_single(REGISTER_STATUS, STATUS_LOST);
        write_table_words(index, 3, 1'b0);
        wait_transfers_done("words sent again");
      end
    end
    end_group();

    sweep_both_resets(position);

    begin_group("LOST cleared by a ring reset and set again after it");
    find_lost(position, "before the ring reset", found);
    if (!found) begin
      report_error("no compute reset during a table word transfer showed LOST before the ring reset");
    end else begin
      expect_register(REGISTER_STATUS, STATUS_LOST, 32'h1F, "LOST before the ring reset");
      ring_idle(random_between(0, 5));
      #(random_between(0, 9999) / 1000.0);
      reset_pulse(RESET_RING);
      expected = {32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      masks = {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, STATE_COMMITTED | STATE_PENDING};
      expect_registers(REGISTER_CUTOFF_LO, expected, masks, "ring reset after LOST");
    end
    configure(case_cutoff, case_shift, case_eshift);
    find_lost(position, "after the ring reset", found);
    if (!found) report_error("no compute reset during a table word transfer showed LOST after a ring reset");
    ring_write_single(REGISTER_STATUS, STATUS_LOST);
    expect_register(REGISTER_STATUS, 32'h0, 32'h1F, "LOST written 1 after the ring reset");
    end_group();

    // every word that did not show LOST must have landed
    run_step(0, 1'b1, 1'b1);
  endtask

  // Compute resets across table word transfers, each word spoilt first, until one
  // shows LOST. LOST is left set and the lost word is sent again.
  task automatic find_lost(inout int position, input string label, output bit found);
    logic [31:0] words [$];
    logic [31:0] value;
    int index;

    found = 1'b0;
    for (int offset = -6; offset <= 46 && !found; offset++) begin
      index = used_index[position % used_index.size()];
      position++;
      write_table_words(index, 1, 1'b1);
      wait_transfers_done("word before the reset");
      words = {ring_header(0, 4, OPERATION_TABLE, index[7:0])};
      for (int part = 0; part < 4; part++) words.push_back(table_words[index][part * 32 +: 32]);
      fork
        ring_exchange(words);
        begin
          @(ring_header_sampled);
          #(4.0 * RING_PERIOD_NS + offset * clock_period_ns + 0.31);
          reset_pulse(RESET_COMPUTE);
        end
      join
      wait_config_state(STATE_COMPUTE_HAS_IT, STATE_COMPUTE_HAS_IT | STATE_PENDING, $sformatf("configuration sent again %s, offset %0d", label, offset));
      read_register(REGISTER_STATUS, value);
      if ((value & ~STATUS_LOST) != 0) report_error($sformatf("STATUS %h after a compute reset %s, offset %0d", value, label, offset));
      if (value[0]) begin
        found = 1'b1;
        write_table_words(index, 1, 1'b0);
        wait_transfers_done("word sent again");
        $display("TRANSFER LOST %s at offset %0d", label, offset);
      end
    end
  endtask

  // STATUS and registers after a reset of the ring node. LOST has no definite value
  // after a ring reset that ends a transfer, so it is only counted.
  task automatic check_ring_cleared(input string label, inout int lost);
    logic [31:0] value;
    logic [31:0] expected [$];
    logic [31:0] masks [$];
    read_register(REGISTER_STATUS, value);
    if ((value & ~STATUS_LOST) != 0) report_error($sformatf("%s: STATUS %h, where only LOST may be set", label, value));
    if (value[0]) lost++;
    expected = {32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    masks = {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    expect_registers(REGISTER_CUTOFF_LO, expected, masks, label);
    expected = {32'h0, 32'h0};
    masks = {32'hFFFF_FFFF, 32'hFFFF_FFFF};
    expect_registers(REGISTER_CUT_COUNT, expected, masks, label);
  endtask

  // Both resets at their minimum length in every clk cycle around a table word
  // transfer, then around a configuration transfer. The ring reset leaves nothing
  // committed, so fab_in_ready must stay low until the configuration at the end.
  task automatic sweep_both_resets(inout int position);
    logic [31:0] words [$];
    int index;
    int lost;

    begin_group("both resets in every cycle of a table word transfer");
    lost = 0;
    for (int offset = -6; offset <= 46; offset++) begin
      index = used_index[position % used_index.size()];
      position++;
      ring_write_single(REGISTER_TABLE_MASK, 32'hF);
      words = {ring_header(0, 4, OPERATION_TABLE, index[7:0])};
      for (int part = 0; part < 4; part++) words.push_back(table_words[index][part * 32 +: 32]);
      fork
        ring_exchange(words);
        begin
          @(ring_header_sampled);
          #(4.0 * RING_PERIOD_NS + offset * clock_period_ns + 0.31);
          reset_pulse(RESET_BOTH);
        end
      join
      check_ring_cleared($sformatf("both resets at offset %0d of a table word", offset), lost);
    end
    $display("TRANSFER %0d of 53 resets of both domains during a table word left LOST set", lost);
    end_group();

    // COMMIT is sampled five ring cycles after the header, and its transfer starts a cycle later
    begin_group("both resets in every cycle of a configuration transfer");
    lost = 0;
    for (int offset = -6; offset <= 56; offset++) begin
      hold_ready_low = 1'b0;
      words = {ring_header(0, 5, OPERATION_WRITE, REGISTER_CUTOFF_LO), case_cutoff[31:0], 32'(case_cutoff[46:32]),
               shift_word(case_shift, case_eshift), 32'hF, 32'h1};
      fork
        ring_exchange(words);
        begin
          @(ring_header_sampled);
          #(5.0 * RING_PERIOD_NS + offset * clock_period_ns + 0.31);
          reset_pulse(RESET_BOTH);
        end
      join
      check_ring_cleared($sformatf("both resets at offset %0d of a configuration", offset), lost);
    end
    $display("TRANSFER %0d of 63 resets of both domains during a configuration left LOST set", lost);
    hold_ready_low = 1'b0;
    configure(case_cutoff, case_shift, case_eshift);
    end_group();
  endtask

  task automatic test_resets();
    int target;

    // compute reset alone, while uncommitted values sit in the ring registers
    begin_group("compute reset in mid-step");
    traffic_uncommitted = 1'b1;
    traffic_stop = 1'b0;
    target = random_between(5, 2400);
    step_released[0] = 1'b1;
    reset_in_step(RESET_COMPUTE, 0, target);
    wait_step_done(0, 60000);
    traffic_stop = 1'b1;
    while (ring_busy) @(posedge ring_clk);
    print_step(0);
    $display("RESET compute reset %0d cycles into step 0, %0d ring operations so far", target, traffic_count);
    write_configuration(case_cutoff, case_shift, case_eshift, 1'b0);
    check_status(0, 32'h0, 32'h1F, 2'b00);
    end_group();

    // compute reset alone between steps, checked by the next step
    begin_group("compute reset between steps");
    ring_idle(random_between(0, 5));
    #(random_between(0, 9999) / 1000.0);
    reset_pulse(RESET_COMPUTE);
    wait_config_state(STATE_COMMITTED | STATE_COMPUTE_HAS_IT, 32'h7, "configuration sent again after a compute reset");
    expect_register(REGISTER_STATUS, 32'h0, STATUS_RING_BITS, "compute reset between steps");
    end_group();

    // ring reset alone, the step goes on
    begin_group("ring reset in mid-step");
    traffic_uncommitted = 1'b0;
    pause_index = step_start[1] + step_own_count[1];
    step_released[1] = 1'b1;
    clear_flags_at_start(1);
    traffic_stop = 1'b0;
    target = random_between(5, 2000);
    reset_in_step(RESET_RING, 1, target);
    wait_step_done(1, 60000);
    traffic_stop = 1'b1;
    while (ring_busy) @(posedge ring_clk);
    print_step(1);
    $display("RESET ring reset %0d cycles into step 1, %0d ring operations so far", target, traffic_count);
    check_status(1, 32'h0, STATUS_RING_BITS, 2'b00);
    expect_register(REGISTER_CONFIG_STATE, 32'h0, STATE_COMMITTED | STATE_PENDING, "after a ring reset");
    end_group();

    // both resets: no configuration is left to send, so fab_in_ready stays low
    begin_group("both resets in mid-step");
    traffic_stop = 1'b0;
    target = random_between(5, 2400);
    step_released[2] = 1'b1;
    reset_in_step(RESET_BOTH, 2, target);
    traffic_stop = 1'b1;
    while (ring_busy) @(posedge ring_clk);
    repeat (300) @(posedge clk);
    hold_ready_low = 1'b0;
    configure(case_cutoff, case_shift, case_eshift);
    wait_step_done(2, 60000);
    print_step(2);
    $display("RESET both resets %0d cycles into step 2", target);
    check_status(2, 32'h0, 32'h1F, 2'b00);
    end_group();
  endtask

  // ------------------------------------------------------------------
  // compute flags in STATUS

  localparam int FLAG_LIST_DELAY = 400;
  localparam int FLAG_TAKE_LIMIT = 11;
  localparam int FLAG_PHASES = 16;
  localparam int FLAG_GAPS = 4;

  int flag_first_step = 0;
  int flag_gap [0:FLAG_GAPS-1] = '{1, 2, 4, 8};
  int sat_steps [0:FLAG_GAPS-1];
  int sat_missed [0:FLAG_GAPS-1];
  longint latest_clear = 0;

  // 45 clk cycles are 4 ring cycles, so against the compute timeline the ring
  // edges take 45 places, 222 ps apart. The phases lie halfway between two
  // places, which keeps the ring edges about 111 ps clear of the clk edges.
  // The 1.25 ps of drift per ring cycle stays far below that within a step.
  function automatic real flag_phase(int number);
    return (real'((number * 45) / FLAG_PHASES) + 0.5) * RING_PERIOD_NS / 45.0;
  endfunction

  // STATUS after a step, read once 11 ring cycles have passed since its last force word
  task automatic check_flags(input int step, output bit sat_seen);
    logic [31:0] value;
    logic [31:0] expected;
    while (ring_cycle < end_ring_cycle[step] + FLAG_TAKE_LIMIT) @(posedge ring_clk);
    read_register(REGISTER_STATUS, value);
    expected = (step_flags[step][0] ? STATUS_CLAMP : 32'h0) | (step_flags[step][1] ? STATUS_SAT : 32'h0);
    sat_seen = (value & STATUS_SAT) != 0;
    if ((value & 32'h1F) !== expected) begin
      report_error($sformatf("STATUS after step %0d: expected %h, seen %h; its last force word came %0.3f ns after a ring_clk edge, the next OWN record %0d cycles later",
                             step, expected, value & 32'h1F, end_ring_phase[step], own_gap[step + 1]));
    end
  endtask

  // The lists of a step wait until STATUS has been read after the step before and
  // bits 3 and 4 have been cleared. For a gap of 1 the next step's OWN record of
  // atom 0 waits on fab_in from the end of this step's lists, for longer gaps it is
  // offered that many cycles after the last force word.
  task automatic flag_step(input int step, input int next_gap, input real phase_ns, output bit sat_seen);
    longint start;
    longint deadline;
    sat_seen = 1'b0;
    if (step + 1 < step_total) begin
      own_gap[step + 1] = next_gap;
      own_from_cycle[step + 1] = next_gap > 1 ? HOLD : 0;
      list_from_cycle[step + 1] = HOLD;
      step_released[step + 1] = 1'b1;
    end

    deadline = cycle + 20000;
    while (first_input_cycle[step] < 0 && cycle < deadline) @(posedge clk);
    if (first_input_cycle[step] < 0) begin
      if (step > flag_first_step) report_missing(step - 1);
      report_error($sformatf("the OWN record of atom 0 of step %0d was never taken", step));
      finish_run();
    end
    start = first_input_cycle[step];

    if (step > flag_first_step) begin
      if (start - last_force_cycle[step - 1] != own_gap[step]) begin
        report_error($sformatf("OWN of step %0d taken %0d cycles after the last force word of step %0d, the run offers it after %0d",
                               step, start - last_force_cycle[step - 1], step - 1, own_gap[step]));
      end
      check_flags(step - 1, sat_seen);
    end
    ring_write_single(REGISTER_STATUS, STATUS_CLAMP | STATUS_SAT);
    if (cycle - start > latest_clear) latest_clear = cycle - start;
    if (cycle + 24 > start + FLAG_LIST_DELAY) begin
      report_error($sformatf("step %0d: STATUS was cleared only %0d cycles after its OWN record of atom 0", step, cycle - start));
    end

    ring_align_ns = phase_ns;
    ring_align_cycle = start + FLAG_LIST_DELAY;
    list_from_cycle[step] = start + FLAG_LIST_DELAY;
    while (ring_align_cycle >= 0) @(posedge clk);
    if (ring_align_late) report_error($sformatf("step %0d: ring_clk was aligned after the cycle asked for", step));
  endtask

  task automatic finish_flag_steps(output bit sat_seen);
    wait_step_done(step_total - 1, 20000);
    check_flags(step_total - 1, sat_seen);
  endtask

  // saturating steps, a quiet one after every 16
  task automatic test_flags_sat();
    int step;
    bit sat_seen;
    real phases [$];
    int distinct;

    flag_first_step = step_total;
    for (int group = 0; group < FLAG_GAPS; group++) begin
      for (int number = 0; number <= FLAG_PHASES; number++) queue_step(number < FLAG_PHASES ? 0 : 1, GAP_NONE, READY_ALWAYS, 1'b0, step);
    end
    watchdog_cycles = cycle + 400000;
    list_from_cycle[flag_first_step] = HOLD;
    step_released[flag_first_step] = 1'b1;

    begin_group("SAT at the end of a step");
    step = flag_first_step;
    for (int group = 0; group < FLAG_GAPS; group++) begin
      sat_steps[group] = 0;
      sat_missed[group] = 0;
      for (int number = 0; number <= FLAG_PHASES; number++) begin
        flag_step(step, flag_gap[group], flag_phase(number % FLAG_PHASES), sat_seen);
        if (step > flag_first_step && step_flags[step - 1][1]) begin
          sat_steps[group]++;
          if (!sat_seen) sat_missed[group]++;
        end
        step++;
      end
    end
    finish_flag_steps(sat_seen);
    $display("FLAGS STATUS cleared at most %0d cycles after the OWN record of atom 0, lists from cycle %0d", latest_clear, FLAG_LIST_DELAY);
    end_group();

    begin_group("phases of ring_clk at the last force word");
    for (int group = 0; group < FLAG_GAPS; group++) begin
      phases = {};
      for (int number = 0; number < FLAG_PHASES; number++) phases.push_back(end_ring_phase[flag_first_step + group * (FLAG_PHASES + 1) + number]);
      phases.sort();
      distinct = 1;
      for (int i = 1; i < phases.size(); i++) if (phases[i] - phases[i - 1] > 0.01) distinct++;
      $display("FLAGS gap %0d: SAT missed after %0d of %0d saturating steps; last force words %0.3f to %0.3f ns after a ring_clk edge, %0d distinct phases",
               flag_gap[group], sat_missed[group], sat_steps[group], phases[0], phases[phases.size() - 1], distinct);
      if (sat_steps[group] != FLAG_PHASES) report_error($sformatf("gap %0d: %0d saturating steps checked, not %0d", flag_gap[group], sat_steps[group], FLAG_PHASES));
      if (distinct < FLAG_PHASES) report_error($sformatf("gap %0d: the saturating steps ended at only %0d phases of ring_clk", flag_gap[group], distinct));
    end
    end_group();
  endtask

  // STATUS packets whose data words are sampled at the given ring edges, counted as
  // ring_cycle counts them. A read gives STATUS as it was after the edge before; a
  // write of 1 clears at the edge itself.
  task automatic status_at_edges(input longint edges [$], input bit write, input logic [31:0] value, output logic [31:0] seen [$]);
    logic [31:0] header;
    int length;
    header = ring_header(0, 1, write ? OPERATION_WRITE : OPERATION_READ, REGISTER_STATUS);
    seen = {};
    ring_acquire();
    ring_flush();
    foreach (edges[i]) begin
      if (ring_cycle > edges[i] - 2) begin
        report_error($sformatf("STATUS packet for ring edge %0d comes too late", edges[i]));
        continue;
      end
      do @(posedge ring_clk); while (ring_cycle < edges[i] - 2);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = header;
      @(posedge ring_clk);
      #1.0;
      ring_in_data = write ? value : 32'hDEAD_0000;
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b0;
      ring_in_data = random_word();
    end
    ring_idle(3);
    foreach (edges[i]) begin
      if (ring_returned_lengths.size() == 0) begin
        report_error($sformatf("STATUS packet %0d of %0d was not forwarded", i, edges.size()));
        break;
      end
      length = ring_returned_lengths.pop_front();
      if (length != 2) report_error($sformatf("STATUS packet %0d came back with %0d words", i, length));
      for (int word = 0; word < length; word++) begin
        if (word == 0 && ring_returned_words[0] !== forwarded_header(header)) report_error($sformatf("forwarded STATUS header %h", ring_returned_words[0]));
        if (word == 1) seen.push_back(ring_returned_words[0]);
        void'(ring_returned_words.pop_front());
      end
    end
    ring_flush();
    ring_busy = 1'b0;
  endtask

  localparam int CLAMP_READS = 14;

  // Three clamping steps of reads find the ring edge at which CLAMP is taken, and
  // three more write 1 to it one edge before, at and one edge after that edge.
  task automatic test_flags_clamp();
    int step;
    bit sat_seen;
    longint edges [$];
    logic [31:0] seen [$];
    int after [0:3 * CLAMP_READS + 3];
    int first;
    int taken;
    real phase;

    flag_first_step = step_total;
    for (int number = 0; number < 6; number++) queue_step(0, GAP_NONE, READY_ALWAYS, 1'b0, step);
    queue_step(1, GAP_NONE, READY_ALWAYS, 1'b0, step);
    list_from_cycle[flag_first_step] = HOLD;
    step_released[flag_first_step] = 1'b1;
    phase = flag_phase(5);

    // after[k] is STATUS after ring edge align + 2 + k
    begin_group("ring edge at which CLAMP is taken");
    for (int k = 0; k < $size(after); k++) after[k] = -1;
    for (int trial = 0; trial < 3; trial++) begin
      step = flag_first_step + trial;
      flag_step(step, 2, phase, sat_seen);
      edges = {};
      for (int read = 0; read < CLAMP_READS; read++) edges.push_back(ring_align_edge + 3 + trial + 3 * read);
      status_at_edges(edges, 1'b0, 32'h0, seen);
      foreach (seen[i]) after[trial + 3 * i] = seen[i][3];
    end
    taken = -1;
    first = -1;
    for (int k = 0; k < $size(after); k++) begin
      if (after[k] < 0) continue;
      if (first < 0) first = after[k];
      if (after[k] == 1 && taken < 0) taken = k;
      if (after[k] == 0 && taken >= 0) report_error($sformatf("CLAMP read 1 after ring edge align + %0d and 0 after align + %0d", taken + 2, k + 2));
    end
    if (taken < 0) report_error("CLAMP was not seen in STATUS during the clamping step");
    else if (first != 0) report_error("CLAMP was already set when the reads began");
    else $display("FLAGS CLAMP taken at ring edge %0d after the edge aligned before the lists", taken + 2);
    end_group();

    begin_group("write of 1 to CLAMP meeting the event");
    for (int trial = 0; trial < 3; trial++) begin
      step = flag_first_step + 3 + trial;
      flag_step(step, trial == 2 ? 1 : 2, phase, sat_seen);
      if (taken < 0) continue;
      status_at_edges('{ring_align_edge + taken + 1 + trial}, 1'b1, STATUS_CLAMP, seen);
      step_flags[step][0] = trial < 2;
      $display("FLAGS CLAMP written 1 at ring edge %0d after the aligned edge, so CLAMP must read %0d after the step", taken + 1 + trial, trial < 2);
    end
    flag_step(flag_first_step + 6, 1, phase, sat_seen);
    finish_flag_steps(sat_seen);
    end_group();
  endtask

  // ------------------------------------------------------------------
  // resets between clock edges

  // ring resets across the ring period, in packets through the node and to it
  task automatic ring_resets_in_packets();
    logic [31:0] words [$];
    logic [31:0] forwarded [$];
    logic [31:0] answer [$];
    logic [31:0] expected [$];
    logic [31:0] masks [$];
    logic [31:0] value;
    bit found;
    bit intact;
    int length;
    int kind;
    int edges_first;
    int sampled;
    real offset;
    real hold;
    int changes;

    changes = ring_output_changes;
    for (int trial = 0; trial < 12; trial++) begin
      value = random_word();
      ring_write_single(REGISTER_CUTOFF_LO, value);
      expect_register(REGISTER_CUTOFF_LO, value, 32'hFFFF_FFFF, "before a ring reset");

      kind = trial % 3;
      length = random_between(4, 10);
      case (kind)
        0: words = {ring_header(random_between(1, 6), length, random_between(0, 2), random_between(0, 255))};
        1: words = {ring_header(0, length, OPERATION_WRITE, random_between(8, 200))};
        default: words = {ring_header(0, length, OPERATION_READ, random_between(8, 200))};
      endcase
      forwarded = {forwarded_header(words[0])};
      for (int i = 0; i < length; i++) begin
        words.push_back(random_word());
        forwarded.push_back(kind == 2 ? 32'h0 : words[i + 1]);
      end
      edges_first = random_between(0, length - 1);
      offset = 0.2 + trial * 9.6 / 11.0 + random_between(0, 50) / 1000.0;
      hold = RESET_NS + random_between(0, 2500) / 100.0;

      ring_raw = 1'b1;
      fork
        ring_request(words, -1, 1'b0, 1'b1, 1'b0, answer, found, intact);
        begin
          @(ring_header_sampled);
          repeat (edges_first) @(posedge ring_clk);
          #(offset);
          ring_rst_n = 1'b0;
          ring_reset_count++;
          #(hold);
          ring_rst_n = 1'b1;
        end
      join
      ring_raw = 1'b0;

      // words sampled before the fall, and at most one more
      sampled = edges_first + 1;
      if (!found) begin
        report_error($sformatf("ring reset %0d: no word of the packet was forwarded", trial));
      end else begin
        if (answer.size() < sampled || answer.size() > sampled + 1) begin
          report_error($sformatf("ring reset %0d, %0.3f ns after the edge that sampled word %0d: %0d words forwarded", trial, offset, sampled - 1, answer.size()));
        end
        foreach (answer[i]) begin
          if (i < forwarded.size() && answer[i] !== forwarded[i]) report_error($sformatf("ring reset %0d: forwarded word %0d is %h, expected %h", trial, i, answer[i], forwarded[i]));
        end
      end
      ring_idle(2);
      if (ring_returned_lengths.size() != 0) report_error($sformatf("ring reset %0d: %0d words forwarded after the reset before an idle cycle", trial, ring_returned_lengths[0]));
      ring_flush();
      $display("RESET ring reset %0d: %0.3f ns after a ring_clk edge, held %0.2f ns, packet of kind %0d cut after %0d words, %0d forwarded",
               trial, offset, hold, kind, sampled, answer.size());

      // traffic again
      expected = {32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      masks = {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      expect_registers(REGISTER_CUTOFF_LO, expected, masks, $sformatf("after ring reset %0d", trial));
      words = {ring_header(random_between(1, 6), 3, OPERATION_WRITE, REGISTER_CUTOFF_LO), random_word(), random_word(), random_word()};
      ring_exchange(words);
      ring_write_single(REGISTER_TABLE_MASK, 32'h5);
      expect_register(REGISTER_TABLE_MASK, 32'h5, 32'hFFFF_FFFF, $sformatf("written after ring reset %0d", trial));
    end
    if (ring_output_changes == changes) report_error("the ring outputs never changed, so their monitor checked nothing");
  endtask

  // A compute reset just after a clk edge at which a list word came in (0), words
  // moved on both streams (1), or a force word left (2). We wait for the step to
  // start again first, because a reset while the configuration is still crossing
  // sets LOST.
  task automatic reset_at_traffic(int step, int point, real delay_ns);
    longint deadline;
    bit found;
    bit ready_before;
    bit valid_before;
    found = 1'b0;
    deadline = cycle + 20000;
    while (first_input_cycle[step] < 0 && cycle < deadline) @(posedge clk);
    wait_transfers_done("configuration sent again");
    while (!found && cycle < deadline) begin
      @(posedge clk);
      case (point)
        0: found = fab_in_valid && fab_in_ready && fab_in_data[127:125] == KIND_LIST1;
        1: found = fab_in_valid && fab_in_ready && fab_out_valid && fab_out_ready;
        default: found = fab_out_valid && fab_out_ready && fab_out_data[127:125] == KIND_FORCE;
      endcase
    end
    if (!found) begin
      report_error($sformatf("no clk edge for a compute reset of kind %0d came", point));
      return;
    end
    #(delay_ns);
    ready_before = fab_in_ready;
    valid_before = fab_out_valid;
    $display("RESET rst_n falls %0.3f ns after the clk edge of cycle %0d (kind %0d), with fab_in_ready %b and fab_out_valid %b",
             delay_ns, cycle - 1, point, ready_before, valid_before);
    rst_n_placed = 1'b1;
    rst_n_delay_ns = 0.0;
    reset_pulse(RESET_COMPUTE);
    rst_n_delay_ns = 0.1;
  endtask

  task automatic test_reset_edges();
    int point;
    int changes;

    begin_group("ring resets between ring_clk edges");
    ring_resets_in_packets();
    configure(case_cutoff, case_shift, case_eshift);
    end_group();

    // two resets in each step, then the step in full
    begin_group("compute resets just after clk edges");
    changes = fabric_port_changes;
    for (int step = 0; step < step_total; step++) begin
      step_released[step] = 1'b1;
      for (int round = 0; round < 2; round++) begin
        point = 2 * step + round;
        reset_at_traffic(step, point % 3, 0.01 + 0.035 * point);
      end
      wait_step_done(step, 60000);
      print_step(step);
      check_status(step, 32'h0, 32'h1F, 2'b00);
    end
    if (fabric_port_changes == changes) report_error("fab_in_ready and fab_out_valid never changed, so their monitor checked nothing");
    end_group();
  endtask

  // ------------------------------------------------------------------

  // steps a run queues before it starts
  int plan_case_step [$];
  int plan_gap_mode [$];
  int plan_ready_mode [$];
  bit plan_interleave [$];

  function automatic void plan_step(int case_step, int gap_mode, int ready_mode, bit interleave);
    if (case_step >= case_steps) return;
    plan_case_step.push_back(case_step);
    plan_gap_mode.push_back(gap_mode);
    plan_ready_mode.push_back(ready_mode);
    plan_interleave.push_back(interleave);
  endfunction

  initial begin
    string test;
    string names [$];
    int unsigned seed;
    int first;
    int step;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("round_trip_limit=%d", lookup_limit));
    run_name = test;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    $display("RUN test=%s clk period %0.3f ns", test, clock_period_ns);

    case (test)
      "short", "selfpairs", "reload": names = {test};
      // The tile's own runs need the negative density terms of random coefficients and the
      // steps of saturation whose SAT flag comes from one saturating step of one tile.
      "extremes": names = {"extremes", "lowshift", "saturation"};
      "cases": names = {"short", "selfpairs", "early", "junk", "lowshift", "highshift"};
      "ring": names = {};
      "flags": names = {"flags", "clamp"};
      default: names = {"workload"};
    endcase

    begin_group("power-up reset");
    power_up();
    end_group();

    foreach (names[n]) begin
      load_case(names[n]);
      plan_case_step = {};
      plan_gap_mode = {};
      plan_ready_mode = {};
      plan_interleave = {};
      case (test)
        "stalls": begin
          plan_step(0, GAP_NONE, READY_HOLD, 1'b0);
          plan_step(1, GAP_RANDOM, READY_RANDOM, 1'b0);
          plan_step(2, GAP_RANDOM, READY_STALLS, 1'b0);
        end
        "gaps": begin
          plan_step(0, GAP_SWEEP, READY_ALWAYS, 1'b0);
          plan_step(1, GAP_SWEEP, READY_RANDOM, 1'b0);
        end
        "interleave": begin
          plan_step(0, GAP_NONE, READY_ALWAYS, 1'b1);
          plan_step(1, GAP_SWEEP_LIST1, READY_ALWAYS, 1'b1);
        end
        "resets": for (int k = 0; k < 3; k++) plan_step(k % case_steps, GAP_RANDOM, READY_RANDOM, 1'b0);
        "reload": for (int k = 0; k < 4; k++) plan_step(k % case_steps, GAP_NONE, READY_ALWAYS, 1'b0);
        "transfer": plan_step(0, GAP_NONE, READY_ALWAYS, 1'b0);
        "reset_edges": for (int k = 0; k < 3; k++) plan_step(k % case_steps, GAP_RANDOM, READY_RANDOM, 1'b0);
        "flags": ;
        default: for (int k = 0; k < case_steps; k++) plan_step(k, GAP_NONE, READY_ALWAYS, 1'b0);
      endcase
      first = step_total;
      foreach (plan_case_step[i]) queue_step(plan_case_step[i], plan_gap_mode[i], plan_ready_mode[i], plan_interleave[i], step);
      if (test == "reload" || test == "transfer") find_used_indices(plan_case_step[plan_case_step.size() - 1]);

      begin_group($sformatf("table load of case %s", names[n]));
      load_tables("table.hex");
      end_group();
      begin_group($sformatf("configuration of case %s", names[n]));
      configure(case_cutoff, case_shift, case_eshift);
      end_group();
      if (test == "cases" || test == "short" || test == "extremes" || test == "selfpairs" || test == "interleave") begin
        for (int s = first; s < step_total; s++) run_step(s, 1'b1, 1'b1);
      end
      if (test == "flags" && names[n] == "flags") test_flags_sat();
      if (test == "flags" && names[n] == "clamp") test_flags_clamp();
    end

    case (test)
      "workload": test_workload();
      "stalls": test_stalls();
      "gaps": test_gaps();
      "reload": test_reload();
      "ring": test_ring();
      "resets": test_resets();
      "transfer": test_transfer();
      "reset_edges": test_reset_edges();
      "cases", "short", "extremes", "selfpairs", "interleave", "flags": ;
      default: report_error($sformatf("unknown test %s", test));
    endcase

    finish_run();
  end

endmodule
