`timescale 1ps/1ps

// Self-checking testbench of tpg_quadrant, driven by the vectors of one case or a list of cases.
module tpg_quadrant_tb;

  // SIZES AND LIMITS
  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 19;
  localparam int RING_DEPTH = 1 << 16;
  localparam int ALTERNATIVES = 64;
  localparam int HISTORY = 1 << 14;
  localparam int WINDOW_DEPTH = 1 << 16;
  localparam int CROSSINGS = 4096;
  localparam int ORBIT_CROSSINGS = 3564;
  localparam int REPORTED = 4;
  localparam int PRE_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RESPONSE_TIMEOUT = 4000;
  localparam int SCAN_PERIOD = 10000;
  localparam int SWITCH_MARGIN = 50;
  localparam int STALL_LIMIT = 20000;
  localparam int STOP_AFTER_FAILURE = 256;
  localparam longint TIME_LIMIT = 64'd50_000_000_000;
  localparam int CASE_GAP = 10000;
  localparam int FRAME_WORDS = 14;
  localparam int TOWERS_PER_FRAME = 84;
  localparam int TOWERS_MIN = 84;
  localparam int LATENCY_MAX = 16;

  // RING SCRIPT KINDS
  localparam int KIND_BYTE = 1;
  localparam int KIND_IDLE = 2;
  localparam int KIND_RESPONSE = 3;
  localparam int KIND_WAIT = 4;
  localparam int KIND_SILENCE = 5;
  localparam int KIND_RESET = 6;
  localparam int KIND_FORWARD = 7;
  localparam int KIND_SYNC = 8;
  localparam int KIND_CUT = 9;
  localparam int KIND_DEADLINE = 10;
  localparam int KIND_SCAN = 11;
  localparam int KIND_END = 15;

  // PINS
  logic         clk_core;
  logic         clk_link;
  logic         clk_ring;
  logic         clk_scan;
  logic         rst_core_n;
  logic         rst_link_n;
  logic         rst_ring_n;
  logic [191:0] lane_data;
  logic [11:0]  lane_mark;
  logic [159:0] link_data;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  tpg_quadrant dut (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .rst_ring_n     (rst_ring_n),
    .lane_data      (lane_data),
    .lane_mark      (lane_mark),
    .link_data      (link_data),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // VECTORS
  logic [31:0]  meta [0:7];
  logic [223:0] stim [0:STIM_DEPTH-1];
  logic [175:0] expected [0:EXPECT_DEPTH-1];
  logic [47:0]  ring [0:RING_DEPTH-1];
  bit           masked_line [0:EXPECT_DEPTH-1];
  logic [159:0] care_mask [int];

  string test;
  string tests [$];
  string cases_dir;
  time   case_start;
  bit    case_over;
  int    stim_lines;
  int    alternatives;
  int    link_phase;
  int    ring_period;
  int    ring_lines;
  int    stim_cycles;
  int    window_first;
  int    window_crossings;
  bit    scan_case;

  // TIMING
  real   period_ns;
  int    core_period;
  int    core_high;
  int    core_drive;
  int    core_sample;
  int    ring_high;
  int    ring_drive;
  int    ring_sample;
  bit    setup_done = 0;

  // The ring script follows clk_ring in mode func and clk_scan in scan mode.
  logic  script_clk;
  int    script_drive;
  int    script_sample;
  time   ring_fall;
  time   scan_fall;

  assign script_clk = scan_mode ? clk_scan : clk_ring;

  // STATE
  longint       core_edges;
  int           ring_cycle;

  // expected streams
  int           alt_line [ALTERNATIVES];
  int           alt_left [ALTERNATIVES];
  int           alt_errors [ALTERNATIVES];
  int           alt_first_error [ALTERNATIVES];
  int           error_cycle [ALTERNATIVES][REPORTED];
  logic [159:0] error_seen [ALTERNATIVES][REPORTED];
  logic [159:0] error_expected [ALTERNATIVES][REPORTED];
  bit           all_failed;

  // stim stream and figure window
  int           stim_count;
  int           hold_cycles;
  int           sync_credit;
  int           core_reset_edges;
  int           link_reset_edges;
  bit           stim_done;
  logic [159:0] window_link [0:WINDOW_DEPTH-1];
  logic [ALTERNATIVES-1:0] window_match [0:WINDOW_DEPTH-1];
  int           markers [0:CROSSINGS-1];
  int           marker_count;

  // ring script
  int           ring_line;
  bit           ring_done;
  int           ring_sampled;
  int           idle_left;
  int           reset_left;
  int           silence_from;
  int           silence_to;
  int           last_ring_reset;
  bit           packet_open;
  int           packet_first;
  int           packet_length;
  int           forward_end;        // ring cycle after the last forwarded byte
  int           cut_left;
  bit           cut_active;
  bit           cut_skip;
  bit           response_active;
  int           response_length;
  int           response_scan;
  int           response_start;
  int           response_deadline;
  bit           scan_request;
  int           scan_reset;
  logic [8:0]   in_history [0:HISTORY-1];
  logic [8:0]   out_history [0:HISTORY-1];

  // RESULTS
  int    failures = 0;
  string first_failure;
  bit    finishing;

  function automatic void fail(input string message);
    failures++;
    if (failures == 1)
      first_failure = tests.size() > 1 ? {test, ": ", message} : message;
    if (failures <= 12)
      $display("check failed: %s", message);
  endfunction

  // SETUP
  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Don't-care nibbles are found in the text, since a two-state simulator reads x digits as 0.
  function automatic void scan_dont_care(input string path);
    int           fd;
    int           index;
    int           digits;
    string        text;
    logic [159:0] mask;
    bit           any;

    care_mask.delete();
    fd = $fopen(path, "r");
    index = 0;
    while (index < EXPECT_DEPTH && $fgets(text, fd) > 0) begin
      masked_line[index] = 0;
      digits = text.len();
      while (digits > 0 && (text.getc(digits - 1) == "\n" || text.getc(digits - 1) == "\r"))
        digits--;
      any = 0;
      mask = '1;
      for (int p = 0; p < digits; p++)
        if (text.getc(p) == "x" || text.getc(p) == "X") begin
          any = 1;
          if (digits - 1 - p < 40)
            mask[4 * (digits - 1 - p) +: 4] = 4'h0;
        end
      if (any) begin
        masked_line[index] = 1;
        care_mask[index] = mask;
      end
      index++;
    end
    $fclose(fd);
  endfunction

  function automatic bit load_case();
    string folder;
    int    position;
    int    total;
    int    last;

    folder = {cases_dir, "/", test};
    if (!readable({folder, "/meta.hex"}) || !readable({folder, "/stim.hex"}) ||
        !readable({folder, "/expect.hex"}) || !readable({folder, "/ring.hex"})) begin
      fail($sformatf("vector files of %s not found", folder));
      return 0;
    end

    foreach (meta[i])
      meta[i] = '1;
    $readmemh({folder, "/meta.hex"}, meta);
    stim_lines = int'(meta[0]);
    alternatives = int'(meta[1]);
    link_phase = int'(meta[2]);
    ring_period = int'(meta[3]);
    ring_lines = int'(meta[4]);
    stim_cycles = int'(meta[5]);
    window_first = int'(meta[6]);
    window_crossings = int'(meta[7]);
    if (stim_lines < 1 || stim_lines >= STIM_DEPTH || alternatives < 1 || alternatives > ALTERNATIVES ||
        link_phase > 1 || ring_period < 2000 || ring_lines < 1 || ring_lines >= RING_DEPTH ||
        stim_cycles < 1 || window_crossings > CROSSINGS) begin
      fail("meta.hex out of range");
      return 0;
    end

    // Unloaded entries keep all ones, which no valid line has.
    for (int i = 0; i <= stim_lines; i++)
      stim[i] = '1;
    $readmemh({folder, "/stim.hex"}, stim);
    total = 0;
    for (int i = 0; i < stim_lines; i++) begin
      if (stim[i][205:204] != 2'b00) begin
        fail($sformatf("stim.hex line %0d missing or malformed", i));
        return 0;
      end
      total += int'(stim[i][222:208]) + 1;
    end
    if (stim[stim_lines] !== '1 || total != stim_cycles) begin
      fail("stim.hex does not match meta.hex");
      return 0;
    end

    for (int i = 0; i <= ring_lines; i++)
      ring[i] = '1;
    $readmemh({folder, "/ring.hex"}, ring);
    for (int i = 0; i < ring_lines; i++)
      if (ring[i][11:8] != 4'h0) begin
        fail($sformatf("ring.hex line %0d missing or malformed", i));
        return 0;
      end
    if (ring[ring_lines] !== '1) begin
      fail("ring.hex longer than meta.hex says");
      return 0;
    end
    scan_case = 0;
    for (int i = 0; i < ring_lines; i++)
      if (int'(ring[i][47:44]) == KIND_SCAN)
        scan_case = 1;

    last = alternatives * stim_cycles + 1;
    if (last > EXPECT_DEPTH)
      last = EXPECT_DEPTH;
    for (int i = 0; i < last; i++)
      expected[i] = '1;
    $readmemh({folder, "/expect.hex"}, expected);
    scan_dont_care({folder, "/expect.hex"});
    position = 0;
    for (int j = 0; j < alternatives; j++) begin
      alt_line[j] = position;
      total = 0;
      while (total < stim_cycles) begin
        if (position >= EXPECT_DEPTH - 1 || expected[position][175] !== 1'b0) begin
          fail($sformatf("expect.hex ends inside alternative %0d", j));
          return 0;
        end
        total += int'(expected[position][174:160]) + 1;
        position++;
      end
      if (total != stim_cycles) begin
        fail($sformatf("alternative %0d of expect.hex covers %0d cycles, not %0d", j, total, stim_cycles));
        return 0;
      end
    end
    if (expected[position][175] !== 1'b1) begin
      fail("expect.hex longer than meta.hex says");
      return 0;
    end
    return 1;
  endfunction

  // CASE SEQUENCE
  // +test takes one case or a comma-separated list. Each case starts from the pins and clock phases
  // of time zero with every reset asserted, so it runs as it would alone. The SRAMs keep what the
  // case before wrote, and every case loads the words it reads.
  function automatic void split_tests(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > first)
          tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  task automatic park_pins();
    clk_core = 0;
    clk_link = 0;
    clk_ring = 0;
    clk_scan = 0;
    rst_core_n = 0;
    rst_link_n = 0;
    rst_ring_n = 0;
    lane_data = '0;
    lane_mark = '0;
    ring_in_data = '0;
    ring_in_valid = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
  endtask

  task automatic run_case(input bit last);
    park_pins();
    setup_done = 0;
    case_over = 0;
    finishing = 0;
    case_start = $time;
    ring_fall = $time;
    scan_fall = $time;
    if (!load_case())
      return;
    if (scan_case && !last) begin
      fail("a case with a scan line must be the last of the list");
      return;
    end
    ring_high = ring_period / 2;
    ring_drive = ring_period / 10;
    ring_sample = ring_period - ring_period / 10;
    script_drive = ring_drive;
    script_sample = ring_sample;
    $display("case %s: %0d stim cycles, %0d alternatives, link phase %0d, ring period %0d ps",
             test, stim_cycles, alternatives, link_phase, ring_period);
    setup_done = 1;

    fork
      core_clock();
      ring_clock();
      scan_clock();
      script_count();
      scan_entry();
      stim_stream();
      ring_script();
      ring_monitor();
      watchdog();
    join_none
    wait (case_over);
    disable fork;

    setup_done = 0;
    park_pins();
    #(CASE_GAP);
  endtask

  initial begin : control
    string list;

    park_pins();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.891;
    core_period = int'(period_ns * 1000.0);
    core_high = core_period / 2;
    core_drive = core_period / 10;
    core_sample = core_period - core_period / 10;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";

    test = "";
    if (!$value$plusargs("test=%s", list))
      fail("no +test=<case> given");
    else if (core_period < 100)
      fail("core period under 100 ps");
    else
      split_tests(list);
    if (failures == 0 && tests.size() == 0)
      fail("no case named in +test");

    foreach (tests[n]) begin
      if (failures > 0)
        break;
      test = tests[n];
      run_case(n == tests.size() - 1);
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_failure);
    $finish;
  end

  // CLOCKS
  task automatic core_clock();
    core_edges = 0;
    forever begin
      #(core_period - core_high);
      clk_core = 1;
      clk_link = ~clk_link;
      core_edges++;
      #(core_high);
      clk_core = 0;
    end
  endtask

  // The ring clock starts off the core grid, as it is asynchronous to it.
  task automatic ring_clock();
    #(ring_period - ring_high + 137);
    forever begin
      clk_ring = 1;
      #(ring_high);
      clk_ring = 0;
      ring_fall = $time;
      #(ring_period - ring_high);
    end
  endtask

  task automatic scan_clock();
    forever begin
      #(SCAN_PERIOD / 2);
      clk_scan = ~clk_scan;
      if (!clk_scan)
        scan_fall = $time;
    end
  endtask

  task automatic script_count();
    ring_cycle = -1;
    forever begin
      @(posedge script_clk);
      ring_cycle++;
    end
  endtask

  // SCAN MODE
  // In scan mode every domain runs on clk_scan, and so does the ring script. clk_core, clk_link
  // and clk_ring keep running, and the design ignores them. scan_mode rises only while all four
  // clocks are low, since the clock roots are plain muxes.
  // scan_en stays low, because a netlist with stitched chains would shift with it high.
  // rst_ring_n falls 10 ps before scan_mode rises, when the script asks for it, so that no clock
  // edge sees that reset in mode func.
  task automatic scan_entry();
    wait (scan_request);
    forever begin
      @(negedge clk_core);
      if (!clk_link && !clk_ring && !clk_scan &&
          $time - ring_fall < ring_period - ring_high - SWITCH_MARGIN &&
          $time - scan_fall < SCAN_PERIOD / 2 - SWITCH_MARGIN)
        break;
    end
    #1;
    if (scan_reset > 0) begin
      rst_ring_n = 0;
      reset_left = scan_reset;
      #10;
    end
    script_drive = SCAN_PERIOD / 10;
    script_sample = SCAN_PERIOD - SCAN_PERIOD / 10;
    scan_mode = 1;
    $display("scan mode from stim cycle %0d, ring cycle %0d", stim_count, ring_cycle);
  endtask

  // EXPECTED STREAMS
  // Returns the alternatives that match link_data in stim cycle k.
  function automatic logic [ALTERNATIVES-1:0] compare_cycle(input int k);
    logic [ALTERNATIVES-1:0] matched;
    logic [159:0]            value;
    logic [159:0]            care;
    bit                      same;

    matched = '0;
    for (int j = 0; j < alternatives; j++) begin
      if (alt_left[j] == 0)
        alt_left[j] = int'(expected[alt_line[j]][174:160]) + 1;
      value = expected[alt_line[j]][159:0];
      care = masked_line[alt_line[j]] ? care_mask[alt_line[j]] : '1;
      same = ((link_data ^ value) & care) === '0;
      if (same) begin
        matched[j] = 1'b1;
      end else begin
        if (alt_errors[j] == 0)
          alt_first_error[j] = k;
        if (alt_errors[j] < REPORTED) begin
          error_cycle[j][alt_errors[j]] = k;
          error_seen[j][alt_errors[j]] = link_data;
          error_expected[j][alt_errors[j]] = value;
        end
        alt_errors[j]++;
      end

      alt_left[j]--;
      if (alt_left[j] == 0)
        alt_line[j]++;
    end
    return matched;
  endfunction

  // STIM STREAM
  task automatic apply_line(input logic [223:0] line);
    rst_core_n = line[207];
    rst_link_n = line[206];
    lane_mark = line[203:192];
    lane_data = line[191:0];
  endtask

  task automatic stim_stream();
    int           line_index;
    int           line_left;
    bit           released;
    bit           started;
    bit           holding;
    bit           link_edge;
    bit           parity;
    int           pre_left;
    int           cycle;
    int           failed_edges;
    logic [223:0] line;
    logic [ALTERNATIVES-1:0] matched;

    stim_count = 0;
    hold_cycles = 0;
    sync_credit = 0;
    core_reset_edges = 0;
    link_reset_edges = 0;
    marker_count = 0;
    stim_done = 0;
    all_failed = 0;
    for (int j = 0; j < ALTERNATIVES; j++) begin
      alt_left[j] = 0;
      alt_errors[j] = 0;
      alt_first_error[j] = -1;
    end
    line_index = 0;
    line_left = 0;
    released = 0;
    started = 0;
    pre_left = PRE_CYCLES;
    failed_edges = 0;

    apply_line(stim[0]);

    forever begin
      @(posedge clk_core);
      link_edge = clk_link;
      if (!rst_core_n && core_reset_edges < 1000)
        core_reset_edges++;
      if (link_edge && !rst_link_n && link_reset_edges < 1000)
        link_reset_edges++;
      #(core_drive);

      // The next stim cycle may only start on a core edge of its own link phase.
      parity = link_edge == (((stim_count + link_phase) % 2) == 0);
      if (pre_left > 0)
        pre_left--;
      else if (!started && parity)
        started = 1;

      holding = 1;
      cycle = -1;
      if (started) begin
        if (line_left == 0) begin
          line = stim[line_index];
          line_left = int'(line[222:208]) + 1;
          released = !line[223];
        end
        if (!released && parity && sync_credit > 0) begin
          sync_credit--;
          released = 1;
        end
        apply_line(line);
        if (released) begin
          if (!parity)
            fail($sformatf("link phase lost at stim cycle %0d", stim_count));
          holding = 0;
          cycle = stim_count;
          stim_count++;
          if (lane_mark != '0 && window_crossings > 0 && cycle + 1 >= window_first &&
              marker_count < CROSSINGS) begin
            markers[marker_count] = cycle;
            marker_count++;
          end
        end else begin
          hold_cycles++;
        end
      end

      #(core_sample - core_drive);

      // Sample link_data
      if (started) begin
        if (core_reset_edges >= 3 && link_reset_edges >= 3)
          assert (!$isunknown(link_data))
          else fail($sformatf("link_data unknown at core edge %0d", core_edges));
        if (holding) begin
          if (link_data != '0)
            fail($sformatf("link_data %h not zero while holding before stim cycle %0d", link_data, stim_count));
          if (ring_done && sync_credit == 0 && !released)
            fail($sformatf("stim line %0d holds after the ring script ended", line_index));
        end else begin
          matched = compare_cycle(cycle);
          if (matched == '0 && !all_failed) begin
            all_failed = 1;
            $display("link_data differs from every alternative from stim cycle %0d", cycle);
          end
          if (window_crossings > 0 && cycle >= window_first && cycle - window_first < WINDOW_DEPTH) begin
            window_link[cycle - window_first] = link_data;
            window_match[cycle - window_first] = matched;
          end
          line_left--;
          if (line_left == 0)
            line_index++;
          if (line_index == stim_lines) begin
            stim_done = 1;
            if (!scan_case)
              end_case();
          end
        end
      end

      if (failures > 0 || all_failed) begin
        failed_edges++;
        if (failed_edges >= STOP_AFTER_FAILURE)
          end_case();
      end
      if (stim_done)
        break;
    end
  endtask

  // RING SCRIPT
  function automatic int group_length(input int first, input int kind);
    int count;
    count = 0;
    while (first + count < ring_lines && int'(ring[first + count][47:44]) == kind)
      count++;
    return count;
  endfunction

  // Compares a response group once its bytes and the cycle after them are sampled.
  function automatic bit check_response();
    int   last;
    int   start;
    logic [47:0] entry;
    logic [8:0]  seen;

    if (response_start < 0) begin
      while (response_scan < ring_sampled && response_start < 0) begin
        if (out_history[response_scan % HISTORY][8] === 1'b1)
          response_start = response_scan;
        response_scan++;
      end
      if (response_start < 0) begin
        if (response_deadline > 0 && ring_sampled - 1 - packet_last() >= response_deadline) begin
          fail($sformatf("no response within %0d ring cycles after the packet before ring line %0d",
                         response_deadline, ring_line));
          return 1;
        end
        if (ring_sampled - 1 - packet_last() > RESPONSE_TIMEOUT) begin
          fail($sformatf("no response within %0d ring cycles to the packet of ring line %0d",
                         RESPONSE_TIMEOUT, ring_line - 1));
          return 1;
        end
        return 0;
      end
      if (response_deadline > 0 && response_start - packet_last() > response_deadline)
        fail($sformatf("response before ring line %0d starts %0d ring cycles after the packet, %0d allowed",
                       ring_line, response_start - packet_last(), response_deadline));
    end

    start = response_start;
    last = start + response_length;
    if (ring_sampled <= last)
      return 0;
    for (int i = 0; i < response_length; i++) begin
      entry = ring[ring_line + i];
      seen = out_history[(start + i) % HISTORY];
      if (seen[8] !== 1'b1)
        fail($sformatf("response of ring line %0d ends after %0d bytes, %0d expected",
                       ring_line, i, response_length));
      else if (!entry[12] && seen[7:0] !== entry[7:0])
        fail($sformatf("response byte %0d of ring line %0d is %h, %h expected",
                       i, ring_line + i, seen[7:0], entry[7:0]));
      if (seen[8] !== 1'b1)
        break;
    end
    if (out_history[last % HISTORY][8] !== 1'b0)
      fail($sformatf("response of ring line %0d longer than %0d bytes", ring_line, response_length));
    return 1;
  endfunction

  function automatic int packet_last();
    return packet_first + packet_length - 1;
  endfunction

  // Checks a group of forwarded bytes against the packet just sent.
  function automatic bit check_forward(input int count);
    int          last;
    logic [47:0] entry;
    logic [8:0]  seen;

    last = packet_first + count + 2;
    if (ring_sampled <= last)
      return 0;
    forward_end = last;
    if (count > packet_length) begin
      fail($sformatf("ring line %0d forwards %0d bytes of a %0d-byte packet", ring_line, count, packet_length));
      return 1;
    end
    if (out_history[(packet_first + 1) % HISTORY][8] !== 1'b0)
      fail($sformatf("ring_out_valid high the cycle before forwarded byte 0 (ring line %0d)", ring_line));
    for (int k = 0; k < count; k++) begin
      entry = ring[ring_line + k];
      seen = out_history[(packet_first + k + 2) % HISTORY];
      if (seen[8] !== 1'b1 || seen[7:0] !== entry[7:0])
        fail($sformatf("forwarded byte %0d (ring line %0d): valid %b data %h, %h expected two cycles after input",
                       k, ring_line + k, seen[8], seen[7:0], entry[7:0]));
    end
    if (out_history[last % HISTORY][8] !== 1'b0)
      fail($sformatf("ring_out_valid high after the last forwarded byte (ring line %0d)", ring_line + count - 1));
    return 1;
  endfunction

  // Drives one ring cycle and runs the script lines that take no time.
  task automatic ring_step(input int r);
    logic [47:0] entry;
    int          kind;
    int          argument;
    int          count;

    ring_in_valid = 0;
    ring_in_data = '0;
    if (r < RING_RESET_CYCLES) begin
      rst_ring_n = 0;
      last_ring_reset = r;
      return;
    end
    rst_ring_n = 1;
    if (reset_left > 0) begin
      rst_ring_n = 0;
      last_ring_reset = r;
      reset_left--;
      return;
    end
    if (idle_left > 0) begin
      idle_left--;
      return;
    end

    while (!ring_done) begin
      if (ring_line >= ring_lines) begin
        fail("ring script has no end line");
        ring_done = 1;
        return;
      end
      entry = ring[ring_line];
      kind = int'(entry[47:44]);
      argument = int'(entry[43:12]);
      if (kind != KIND_BYTE) begin
        if (packet_open)
          cut_active = 0;
        packet_open = 0;
        cut_skip = 0;
      end

      case (kind)
        KIND_BYTE: begin
          if (cut_skip) begin
            ring_line++;
            continue;
          end
          if (!packet_open) begin
            packet_open = 1;
            packet_first = r;
            packet_length = 0;
          end
          ring_in_valid = 1;
          ring_in_data = entry[7:0];
          packet_length++;
          if (cut_active) begin
            cut_left--;
            if (cut_left == 0) begin
              cut_active = 0;
              cut_skip = 1;
            end
          end
          ring_line++;
          return;
        end

        KIND_IDLE: begin
          ring_line++;
          if (argument > 0) begin
            idle_left = argument - 1;
            return;
          end
        end

        KIND_RESPONSE: begin
          if (!response_active) begin
            response_active = 1;
            response_length = group_length(ring_line, KIND_RESPONSE);
            // A response that waited behind forwarded bytes is sought after them.
            response_scan = packet_last() + 1;
            if (response_scan < forward_end)
              response_scan = forward_end;
            response_start = -1;
          end
          if (!check_response())
            return;
          response_active = 0;
          response_deadline = 0;
          ring_line += response_length;
        end

        KIND_DEADLINE: begin
          response_deadline = argument;
          ring_line++;
        end

        KIND_SCAN: begin
          if (!stim_done)
            return;
          if (!scan_mode) begin
            scan_reset = argument;
            scan_request = 1;
            return;
          end
          ring_line++;
        end

        KIND_WAIT: begin
          if (stim_count < argument)
            return;
          ring_line++;
        end

        KIND_SILENCE: begin
          ring_line++;
          if (argument > 0) begin
            silence_from = r;
            silence_to = r + argument;
            idle_left = argument - 1;
            return;
          end
        end

        KIND_RESET: begin
          ring_line++;
          if (argument > 0) begin
            rst_ring_n = 0;
            last_ring_reset = r;
            reset_left = argument - 1;
            return;
          end
        end

        KIND_FORWARD: begin
          count = group_length(ring_line, KIND_FORWARD);
          if (!check_forward(count))
            return;
          ring_line += count;
        end

        KIND_SYNC: begin
          sync_credit++;
          ring_line++;
        end

        KIND_CUT: begin
          cut_left = argument;
          cut_active = argument > 0;
          ring_line++;
          if (argument == 0)
            cut_skip = 1;
        end

        KIND_END: begin
          ring_done = 1;
          return;
        end

        default: begin
          fail($sformatf("ring line %0d has unknown kind %0d", ring_line, kind));
          ring_done = 1;
          return;
        end
      endcase
    end
  endtask

  task automatic ring_script();
    ring_line = 0;
    ring_done = 0;
    ring_sampled = 0;
    idle_left = 0;
    reset_left = 0;
    silence_from = 0;
    silence_to = 0;
    last_ring_reset = 0;
    packet_open = 0;
    packet_first = 0;
    packet_length = 0;
    forward_end = 0;
    cut_left = 0;
    cut_active = 0;
    cut_skip = 0;
    response_active = 0;
    response_deadline = 0;
    scan_request = 0;
    scan_reset = 0;
    forever begin
      @(posedge script_clk);
      #(script_drive);
      ring_step(ring_cycle);
      in_history[ring_cycle % HISTORY] = {ring_in_valid, ring_in_data};
      if (ring_done && scan_case) begin
        repeat (4) @(posedge script_clk);
        end_case();
      end
    end
  endtask

  // RING OUTPUT MONITOR
  task automatic ring_monitor();
    int         r;
    bit         previous;
    int         start;
    int         length;
    logic [7:0] head [0:1];
    bit         forwarded;
    bit         response;
    logic [8:0] source;
    logic [7:0] wanted_byte;
    int         wanted_length;

    previous = 0;
    forwarded = 0;
    response = 0;
    start = 0;
    length = 0;
    forever begin
      @(posedge script_clk);
      #(script_sample);
      r = ring_cycle;
      out_history[r % HISTORY] = {ring_out_valid, ring_out_data};
      ring_sampled = r + 1;

      if (r >= RING_RESET_CYCLES) begin
        assert (!$isunknown(ring_out_valid))
        else fail($sformatf("ring_out_valid unknown in ring cycle %0d", r));
        if (r >= silence_from && r < silence_to && ring_out_valid === 1'b1)
          fail($sformatf("ring_out_valid high in ring cycle %0d of a silence", r));

        // A packet that starts two cycles after an input packet is forwarded, any other is a response.
        if (ring_out_valid === 1'b1 && !previous) begin
          start = r;
          length = 0;
          forwarded = in_history[(r - 2) % HISTORY][8] === 1'b1 && in_history[(r - 3) % HISTORY][8] === 1'b0;
          response = in_history[(r - 1) % HISTORY][8] === 1'b1 && in_history[(r - 1) % HISTORY][7] === 1'b1;
        end

        // Forwarded bytes follow the input two cycles later, with the hop count of a request decremented.
        if ((ring_out_valid === 1'b1 || previous) && forwarded && last_ring_reset < start - 4) begin
          source = in_history[(r - 2) % HISTORY];
          wanted_byte = length == 0 && !response ? source[7:0] - 8'd1 : source[7:0];
          if (ring_out_valid !== source[8] || ring_out_valid === 1'b1 && ring_out_data !== wanted_byte)
            fail($sformatf("ring_out in ring cycle %0d: valid %b data %h, forwarding gives valid %b data %h",
                           r, ring_out_valid, ring_out_data, source[8], wanted_byte));
        end

        // Own responses are 4 bytes, or 8 for a register read.
        if (ring_out_valid === 1'b1) begin
          if (length < 2)
            head[length] = ring_out_data;
          length++;
        end else if (previous && !forwarded && last_ring_reset < start - 4) begin
          wanted_length = length >= 2 && head[1][6:4] == 3'd1 ? 8 : 4;
          if (head[0] != 8'h00 || length < 2 || head[1][7] != 1'b1 || length != wanted_length)
            fail($sformatf("response from ring cycle %0d: %0d bytes, first byte %h", start, length, head[0]));
        end
        previous = ring_out_valid === 1'b1;
      end
    end
  endtask

  // WATCHDOG
  task automatic watchdog();
    int stalled;
    int seen_stim;
    int seen_line;
    stalled = 0;
    seen_stim = -1;
    seen_line = -1;
    forever begin
      @(posedge clk_ring);
      if (stim_count != seen_stim || ring_line != seen_line || idle_left > 0 || reset_left > 0) begin
        stalled = 0;
        seen_stim = stim_count;
        seen_line = ring_line;
      end else begin
        stalled++;
      end
      if (stalled > STALL_LIMIT) begin
        fail($sformatf("watchdog: no progress for %0d ring cycles (stim cycle %0d, ring line %0d)",
                       STALL_LIMIT, stim_count, ring_line));
        end_case();
      end
      if ($time - case_start > TIME_LIMIT) begin
        fail("watchdog: simulation time limit");
        end_case();
      end
    end
  endtask

  // FIGURES
  function automatic logic [31:0] frame_crc(input int first);
    logic [31:0]  crc;
    logic [159:0] word;
    int           top;
    bit           feedback;

    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      word = window_link[first + 2 * w];
      top = w == FRAME_WORDS - 1 ? 95 : 159;
      for (int b = top; b >= 0; b--) begin
        feedback = crc[31] ^ word[b];
        crc = {crc[30:0], 1'b0};
        if (feedback)
          crc = crc ^ 32'h04C1_1DB7;
      end
    end
    return crc;
  endfunction

  // A frame starts at window index first when its header, spare bits, word timing and CRC hold.
  function automatic bit frame_at(input int first);
    logic [159:0] word;
    if (window_link[first][103:96] != 8'hBC || window_link[first][159:123] != '0)
      return 0;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      word = window_link[first + 2 * w];
      if (word != window_link[first + 2 * w + 1])
        return 0;
      if (w == FRAME_WORDS - 1 && word[159:128] != '0)
        return 0;
      if (w > 0 && w < FRAME_WORDS - 1 && word[159:142] != '0)
        return 0;
    end
    return frame_crc(first) == window_link[first + 2 * (FRAME_WORDS - 1)][127:96];
  endfunction

  task automatic report_figures(input int passing);
    int c0;
    int header;
    int latency;
    int worst;
    int delivered;
    int number;
    int previous_number;
    int towers;
    bit correct;

    worst = -1;
    delivered = 0;
    previous_number = -1;
    for (int n = 0; n < window_crossings; n++) begin
      if (n >= marker_count)
        break;
      c0 = markers[n] + 1;
      header = -1;
      for (int t = c0; t <= c0 + 2 * LATENCY_MAX; t++) begin
        if (t + 2 * FRAME_WORDS > stim_cycles || t + 2 * FRAME_WORDS - window_first > WINDOW_DEPTH)
          break;
        if (t >= window_first && frame_at(t - window_first)) begin
          header = t;
          break;
        end
      end
      if (header < 0) begin
        $display("no frame found for the crossing with slot 0 in stim cycle %0d", c0);
        continue;
      end

      // The earliest reading of word w > 0 is the previous-slot word at c0 + 2w - 1.
      latency = header - c0 + 1;
      if (latency > worst)
        worst = latency;

      number = int'(window_link[header - window_first][115:104]);
      correct = previous_number < 0 || number == (previous_number + 1) % ORBIT_CROSSINGS;
      previous_number = number;
      for (int i = 0; i < 2 * FRAME_WORDS; i++)
        if (window_match[header - window_first + i][passing] !== 1'b1)
          correct = 0;
      if (correct)
        delivered++;
    end

    towers = window_crossings > 0 ? delivered * TOWERS_PER_FRAME / window_crossings : 0;
    $display("FIGURE towers_per_crossing %0d", towers);
    if (worst >= 0)
      $display("FIGURE latency_cycles %0d", worst);
    if (marker_count < window_crossings)
      fail($sformatf("%0d markers in the window, %0d crossings expected", marker_count, window_crossings));
    if (towers < TOWERS_MIN)
      fail($sformatf("towers_per_crossing %0d under %0d (%0d of %0d frames complete and correct)",
                     towers, TOWERS_MIN, delivered, window_crossings));
    if (worst < 0)
      fail("no frame found in the window");
    else if (worst > LATENCY_MAX)
      fail($sformatf("latency_cycles %0d over %0d", worst, LATENCY_MAX));
  endtask

  // END OF CASE
  task automatic end_case();
    int    passing;
    int    best;

    if (finishing)
      return;
    finishing = 1;

    if (setup_done) begin
      if (stim_done && !ring_done)
        fail($sformatf("ring script still at line %0d (kind %0d) when the stim stream ended",
                       ring_line, int'(ring[ring_line][47:44])));
      if (!stim_done && failures == 0 && !all_failed)
        fail("stim stream did not end");

      passing = -1;
      best = 0;
      for (int j = 0; j < alternatives; j++) begin
        if (alt_errors[j] == 0 && passing < 0)
          passing = j;
        if (alt_errors[j] < alt_errors[best] ||
            alt_errors[j] == alt_errors[best] && alt_first_error[j] > alt_first_error[best])
          best = j;
      end
      if (passing < 0) begin
        for (int j = 0; j < alternatives; j++)
          if (alternatives > 1)
            $display("alternative %0d: %0d mismatches from stim cycle %0d", j, alt_errors[j], alt_first_error[j]);
        for (int i = 0; i < REPORTED && i < alt_errors[best]; i++)
          $display("mismatch alt %0d cycle %0d seen %h expected %h",
                   best, error_cycle[best][i], error_seen[best][i], error_expected[best][i]);
        fail($sformatf("link_data matches no alternative (best %0d differs from stim cycle %0d)",
                       best, alt_first_error[best]));
      end

      if (stim_done && window_crossings > 0)
        report_figures(passing < 0 ? best : passing);

      $display("SUMMARY test=%s stim_cycles=%0d/%0d hold_cycles=%0d alternatives=%0d matching=%0d ring_lines=%0d/%0d failures=%0d",
               test, stim_count, stim_cycles, hold_cycles, alternatives, passing, ring_line, ring_lines, failures);
    end
    case_over = 1;
  endtask

endmodule
