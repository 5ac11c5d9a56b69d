`timescale 1ns/1ps

module kyllini_sde_tb;

  localparam int TILE_BEATS = 16384;
  localparam int PIX_DEPTH = 262144;
  localparam int LUM_DEPTH = 262144;
  localparam int DEP_DEPTH = 262144;
  localparam int TILE_LIMIT = 256;
  localparam int QUEUE_DEPTH = 256;
  localparam int TRACK_DEPTH = 8192;
  localparam int TLAST_LIMIT = 1024;
  localparam int RATE_LIMIT = 16448;
  localparam int LATENCY_LIMIT = 7;
  localparam int LATENCY_DESIGN = 5;
  localparam int OPEN_EDGE = 260;
  localparam int QUIET_CYCLES = 60000;
  localparam real SETTLE_NS = 1000.0;
  localparam real PCLK_NS = 10.0;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_TILES = 12'h008;
  localparam logic [11:0] ADDR_INFO = 12'h00C;

  localparam int FLAG_PIX = 0;
  localparam int FLAG_LUM = 1;
  localparam int FLAG_BASE = 2;

  localparam int SOURCE_STEADY = 0;
  localparam int SOURCE_GAPS = 1;
  localparam int SOURCE_RUN_GAPS = 2;

  localparam int SINK_HOLD = 0;
  localparam int SINK_READY = 1;
  localparam int SINK_RANDOM = 2;

  localparam int OUTCOME_EXACT = 1;
  localparam int OUTCOME_INVALID = 2;

  localparam int STREAM_PIX = 0;
  localparam int STREAM_LUM = 1;
  localparam int STREAM_SINK = 2;
  localparam int STREAM_TEST = 3;
  localparam int STREAM_IDLE = 4;

  // design ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [31:0] pix_tdata = '0;
  logic pix_tuser = 1'b0;
  logic pix_tlast = 1'b0;
  logic pix_tvalid = 1'b0;
  wire pix_tready;
  logic [15:0] lum_tdata = '0;
  logic [4:0] lum_tuser = '0;
  logic lum_tlast = 1'b0;
  logic lum_tvalid = 1'b0;
  wire lum_tready;
  wire [31:0] dep_tdata;
  wire [1:0] dep_tuser;
  wire dep_tlast;
  wire dep_tvalid;
  logic dep_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  kyllini_sde dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .pix_tdata(pix_tdata),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .lum_tdata(lum_tdata),
    .lum_tuser(lum_tuser),
    .lum_tlast(lum_tlast),
    .lum_tvalid(lum_tvalid),
    .lum_tready(lum_tready),
    .dep_tdata(dep_tdata),
    .dep_tuser(dep_tuser),
    .dep_tlast(dep_tlast),
    .dep_tvalid(dep_tvalid),
    .dep_tready(dep_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "";
  string vector_root = "build/vectors";
  int seed = 1;
  int error_count = 0;
  int error_limit = 5;
  real watchdog_ns = 0.0;
  int candidates = 16;
  string reset_plan = "cr";

  // diagnostics: a port trace and a later start of the core reset window
  int trace_from = -1;
  int trace_to = -1;
  int reset_slack = 0;

  // clocks
  real period_ns = 0.8417;
  real clk_rise_ns = 0.0;
  real pclk_rise_ns = 0.0;
  int clk_edges = 0;
  int pclk_edges = 0;

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8417;
    high_ns = period_ns / 2.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // pclk phase follows the seed
  initial begin
    int phase_seed;
    real phase_ns;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    phase_ns = real'((phase_seed * 7919 + 3571) % 10000) / 1000.0;
    #(phase_ns);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    clk_rise_ns = $realtime;
  end

  always @(posedge pclk) begin
    pclk_edges = pclk_edges + 1;
    pclk_rise_ns = $realtime;
  end

  // random streams
  logic [31:0] random_state [0:7];

  function automatic logic [31:0] random_next(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random_next(stream) % span);
  endfunction

  function automatic void random_seed(int value);
    for (int i = 0; i < 8; i++) begin
      random_state[i] = 32'(value) * 32'h9E3779B9 + 32'(i + 1) * 32'h85EBCA6B;
      if (random_state[i] == 0)
        random_state[i] = 32'h1234567;
      repeat (4) void'(random_next(i));
    end
  endfunction

  // failure reporting
  function automatic void fail(string message);
    if (error_count >= error_limit)
      return;
    error_count++;
    $display("BENCH FAIL %s: %s (%0.3f ns, clk edge %0d)", test_name, message, $realtime, clk_edges);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void fail_now(string message);
    error_limit = error_count + 1;
    fail(message);
  endfunction

  // vectors
  logic [35:0] pix_mem [0:PIX_DEPTH-1];
  logic [23:0] lum_mem [0:LUM_DEPTH-1];
  logic [35:0] dep_mem [0:DEP_DEPTH-1];
  int pix_tile_number [0:PIX_DEPTH-1];
  int lum_tile_number [0:LUM_DEPTH-1];
  int pix_total = 0;
  int lum_total = 0;
  int dep_total = 0;
  int pix_header_index [0:TILE_LIMIT-1];
  int lum_start_index [0:TILE_LIMIT-1];
  int pix_headers = 0;
  int lum_starts = 0;

  // tiles.txt, one line per answered guide tile
  int answer_tag [0:TILE_LIMIT-1];
  int answer_first [0:TILE_LIMIT-1];
  int answer_count [0:TILE_LIMIT-1];
  int answer_iterations [0:TILE_LIMIT-1];
  int answer_total = 0;

  // tag rule applied to the vectors as written
  int static_answer [0:TILE_LIMIT-1];
  int table_iterations [0:TILE_LIMIT-1];
  int table_barrier [0:TILE_LIMIT-1];
  int static_releases = 0;

  // source and sink state
  int pix_mode = SOURCE_STEADY;
  int lum_mode = SOURCE_STEADY;
  int sink_mode = SINK_HOLD;
  int pix_next = 0;
  int pix_limit = 0;
  int pix_gap = 0;
  int pix_run_beat = 0;
  bit pix_offer = 1'b0;
  int pix_offer_index = 0;
  bit pix_ready_sample = 1'b0;
  int lum_next = 0;
  int lum_limit = 0;
  int lum_gap = 0;
  bit lum_offer = 1'b0;
  int lum_offer_index = 0;
  bit lum_ready_sample = 1'b0;
  bit dep_ready_offer = 1'b0;
  bit dep_valid_sample = 1'b0;
  logic [34:0] dep_payload_sample = '0;
  int sink_stall = 0;

  // port counters
  int pix_taken = 0;
  int lum_taken = 0;
  int dep_taken = 0;
  int dep_tlasts = 0;
  int tlast_edge [0:TLAST_LIMIT-1];
  int tlast_epoch [0:TLAST_LIMIT-1];
  int core_activity_edge = 0;
  bit traffic_expected = 1'b0;

  // reset bookkeeping (edge numbers of the first clock edge after each change)
  int core_hold_from = 3;
  int core_hold_to = 32'h3FFF_FFFF;
  int pix_closed_to = 32'h3FFF_FFFF;
  int pix_open_edge = 32'h3FFF_FFFF;
  bit core_reset_pending = 1'b0;
  int core_epoch = 0;
  int core_resets = 0;
  int apb_hold_from = 3;
  int apb_hold_to = 32'h3FFF_FFFF;
  bit traffic_before_reset = 1'b0;

  // framing rules applied to the accepted beats
  bit pix_in_tile = 1'b0;
  int pix_tile_beat = 0;
  bit lum_in_tile = 1'b0;
  int lum_tile_beat = 0;
  int lum_tile = 0;

  // tables and guide tiles since the last core reset
  int table_tag_queue [0:QUEUE_DEPTH-1];
  int table_tile_queue [0:QUEUE_DEPTH-1];
  int table_head = 0;
  int table_tail = 0;
  int guide_tag_queue [0:QUEUE_DEPTH-1];
  int guide_tile_queue [0:QUEUE_DEPTH-1];
  int guide_head = 0;
  int guide_tail = 0;
  int releases = 0;

  // guide lead: a guide tile starts once the pixel tile of the next table is in
  bit guide_lead = 1'b0;
  int pix_accepted_to = 0;
  bit lead_met [0:TILE_LIMIT-1];
  bit flow_check = 1'b0;
  bit flow_waited = 1'b0;
  int flow_tile = 0;

  // guide beats waiting for their depth beat
  int track_edge [0:TRACK_DEPTH-1];
  bit track_last [0:TRACK_DEPTH-1];
  bit track_inside [0:TRACK_DEPTH-1];
  int track_tile [0:TRACK_DEPTH-1];
  int track_beat [0:TRACK_DEPTH-1];
  int track_head = 0;
  int track_tail = 0;

  // depth checking
  bit tag_mode = 1'b0;
  int dep_index = 0;
  int answer_outcome = 0;
  int answer_tile = 0;
  bit latency_measured = 1'b0;
  int latency_max = 0;

  // status flags: event times and the windows that the crossing allows
  real flag_last_ns [0:2];
  real flag_solid_ns [0:2];
  real flag_upper_ns [0:2];
  real flag_lower_ns [0:2];

  // apb master
  bit apb_busy = 1'b0;
  real apb_done_ns = 0.0;

  initial begin
    for (int b = 0; b < 3; b++) begin
      flag_last_ns[b] = -1.0e9;
      flag_solid_ns[b] = -1.0;
      flag_upper_ns[b] = -1.0e9;
      flag_lower_ns[b] = 0.0;
    end
  end

  // status model
  function automatic void flag_event(int flag);
    flag_last_ns[flag] = $realtime;
    if (flag_solid_ns[flag] < 0.0 && $realtime > flag_lower_ns[flag])
      flag_solid_ns[flag] = $realtime;
  endfunction

  function automatic void flags_cleared(logic [2:0] mask, real when_ns);
    for (int b = 0; b < 3; b++) begin
      if (mask[b]) begin
        flag_upper_ns[b] = when_ns - SETTLE_NS;
        flag_lower_ns[b] = when_ns;
        flag_solid_ns[b] = -1.0;
      end
    end
  endfunction

  function automatic void flags_lost(real when_ns);
    for (int b = 0; b < 3; b++) begin
      flag_lower_ns[b] = when_ns;
      flag_solid_ns[b] = -1.0;
    end
  endfunction

  function automatic void check_status(logic [31:0] value, real when_ns);
    bit allowed;
    bit required;
    if (value[31:3] != 0)
      fail($sformatf("STATUS reads 0x%08x, bits 31:3 set", value));
    for (int b = 0; b < 3; b++) begin
      allowed = flag_last_ns[b] > flag_upper_ns[b];
      required = flag_solid_ns[b] >= 0.0 && flag_solid_ns[b] < when_ns - SETTLE_NS;
      if (value[b] && !allowed)
        fail($sformatf("STATUS bit %0d set without an event (reads 0x%08x)", b, value));
      if (!value[b] && required)
        fail($sformatf("STATUS bit %0d clear, event at %0.3f ns (reads 0x%08x)", b, flag_solid_ns[b], value));
    end
  endfunction

  // loading
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    string key;
    int fd;
    int value;
    int tag;
    int first;
    int count;
    int iterations;

    folder = {vector_root, "/", case_name};
    fd = $fopen({folder, "/counts.txt"}, "r");
    if (fd == 0) begin
      fail_now({"cannot open ", folder, "/counts.txt"});
      return;
    end
    while ($fscanf(fd, "%s %d", key, value) == 2) begin
      if (key == "pix")
        pix_total = value;
      else if (key == "lum")
        lum_total = value;
      else if (key == "dep")
        dep_total = value;
    end
    $fclose(fd);
    if (pix_total > PIX_DEPTH || lum_total > LUM_DEPTH || dep_total > DEP_DEPTH || pix_total == 0) begin
      fail_now($sformatf("case %s too large or empty: pix %0d lum %0d dep %0d", case_name, pix_total, lum_total, dep_total));
      return;
    end
    if (!file_exists({folder, "/pix.hex"}) || !file_exists({folder, "/lum.hex"}) || !file_exists({folder, "/dep.hex"})) begin
      fail_now({"missing hex files in ", folder});
      return;
    end

    // the top bit is beyond every hex word, so it survives only where a file is short
    pix_mem[pix_total - 1] = 36'h8_0000_0000;
    if (lum_total > 0)
      lum_mem[lum_total - 1] = 24'h80_0000;
    if (dep_total > 0)
      dep_mem[dep_total - 1] = 36'h8_0000_0000;
    $readmemh({folder, "/pix.hex"}, pix_mem);
    if (lum_total > 0)
      $readmemh({folder, "/lum.hex"}, lum_mem);
    if (dep_total > 0)
      $readmemh({folder, "/dep.hex"}, dep_mem);
    if (pix_mem[pix_total - 1][35] || (lum_total > 0 && lum_mem[lum_total - 1][23])
        || (dep_total > 0 && dep_mem[dep_total - 1][35]))
      fail_now({"hex files shorter than counts.txt in ", folder});

    fd = $fopen({folder, "/tiles.txt"}, "r");
    if (fd == 0) begin
      fail_now({"cannot open ", folder, "/tiles.txt"});
      return;
    end
    answer_total = 0;
    while ($fscanf(fd, "%d %d %d %d", tag, first, count, iterations) == 4) begin
      if (answer_total >= TILE_LIMIT)
        fail_now("tiles.txt too long");
      answer_tag[answer_total] = tag;
      answer_first[answer_total] = first;
      answer_count[answer_total] = count;
      answer_iterations[answer_total] = iterations;
      answer_total++;
    end
    $fclose(fd);
    index_streams();
    $display("case %s: %0d pixel beats, %0d guide beats, %0d depth beats, %0d tables, %0d guide tiles, %0d answers",
             case_name, pix_total, lum_total, dep_total, pix_headers, lum_starts, answer_total);
  endtask

  // tile numbers, the tag rule over the whole case and the iterations each table needs
  function automatic void index_streams();
    int position;
    int guide;
    int difference;
    int last_exact;

    pix_headers = 0;
    for (int i = 0; i < pix_total; i++) begin
      pix_tile_number[i] = -1;
      if (pix_mem[i][32]) begin
        if (pix_headers >= TILE_LIMIT)
          fail_now("too many pixel tiles");
        pix_tile_number[i] = pix_headers;
        pix_header_index[pix_headers] = i;
        pix_headers++;
      end
    end
    lum_starts = 0;
    for (int i = 0; i < lum_total; i++) begin
      lum_tile_number[i] = -1;
      if (lum_mem[i][16]) begin
        if (lum_starts >= TILE_LIMIT)
          fail_now("too many guide tiles");
        lum_tile_number[i] = lum_starts;
        lum_start_index[lum_starts] = i;
        lum_starts++;
      end
    end

    for (int t = 0; t < TILE_LIMIT; t++) begin
      table_iterations[t] = 0;
      table_barrier[t] = 0;
      static_answer[t] = -1;
    end
    position = 0;
    static_releases = 0;
    for (guide = 0; guide < lum_starts; guide++) begin
      static_answer[guide] = -2;
      while (position < pix_headers) begin
        difference = (lum_mem[lum_start_index[guide]][20:17] - pix_mem[pix_header_index[position]][15:12]) & 15;
        if (difference == 0) begin
          static_answer[guide] = position;
          position++;
          static_releases++;
          break;
        end
        if (difference < 8) begin
          position++;
          static_releases++;
          continue;
        end
        static_answer[guide] = -1;
        break;
      end
      if (static_answer[guide] == -2)
        break;
    end

    // a table answered in full needs the iterations the model used, and the tables before it
    // must have entered blur before ITERATIONS changes
    last_exact = -1;
    for (guide = 0; guide < answer_total && guide < lum_starts; guide++) begin
      if (static_answer[guide] >= 0) begin
        table_iterations[static_answer[guide]] = answer_iterations[guide];
        if (answer_tag[guide] != lum_mem[lum_start_index[guide]][20:17])
          fail_now($sformatf("tiles.txt line %0d has tag %0d, the guide start beat %0d", guide, answer_tag[guide],
                             lum_mem[lum_start_index[guide]][20:17]));
      end
    end
    for (int t = 0; t < pix_headers; t++) begin
      table_barrier[t] = last_exact < 0 ? 0 : answer_first[last_exact] + 1;
      for (guide = 0; guide < answer_total; guide++)
        if (static_answer[guide] == t)
          last_exact = guide;
    end
  endfunction

  // generated traffic for the runs without vectors
  function automatic void add_pixel(logic last, logic user, logic [31:0] data);
    pix_mem[pix_total] = {2'b00, last, user, data};
    pix_tile_number[pix_total] = -1;
    if (user) begin
      pix_tile_number[pix_total] = pix_headers;
      pix_header_index[pix_headers] = pix_total;
      pix_headers++;
    end
    pix_total++;
  endfunction

  function automatic void add_guide(logic last, logic [4:0] user, logic [15:0] data);
    lum_mem[lum_total] = {2'b00, last, user, data};
    lum_tile_number[lum_total] = -1;
    if (user[0]) begin
      lum_tile_number[lum_total] = lum_starts;
      lum_start_index[lum_starts] = lum_total;
      lum_starts++;
    end
    lum_total++;
  endfunction

  // a header, one data beat with an early tlast and a one-beat guide tile of the same tag
  function automatic void add_short_tile(int tag, int base);
    int tile;
    logic [31:0] noise;
    tile = lum_starts;
    noise = random_next(STREAM_TEST);
    add_pixel(1'b0, 1'b1, {noise[31:16], 4'(tag), 12'(base)});
    add_pixel(1'b1, 1'b0, random_next(STREAM_TEST));
    noise = random_next(STREAM_TEST);
    add_guide(1'b1, {4'(tag), 1'b1}, noise[15:0]);
    static_answer[tile] = pix_headers - 1;
    answer_tag[tile] = tag;
    answer_first[tile] = dep_total;
    answer_count[tile] = 1;
    answer_iterations[tile] = 1;
    answer_total = tile + 1;
    dep_mem[dep_total] = {1'b0, 1'b1, 2'b00, 32'h0};
    dep_total++;
  endfunction

  // the tag rule at the first depth beat of each guide tile
  function automatic int resolve_guide(int tag, output int table_tile);
    int difference;
    table_tile = -1;
    forever begin
      if (table_head == table_tail)
        return 0;
      difference = (tag - table_tag_queue[table_head % QUEUE_DEPTH]) & 15;
      if (difference == 0) begin
        table_tile = table_tile_queue[table_head % QUEUE_DEPTH];
        table_head++;
        releases++;
        return OUTCOME_EXACT;
      end
      if (difference < 8) begin
        table_head++;
        releases++;
        continue;
      end
      return OUTCOME_INVALID;
    end
  endfunction

  // accepted beats
  function automatic void pixel_taken(int index);
    logic [33:0] beat;
    beat = pix_mem[index][33:0];
    pix_taken++;
    if (index + 1 > pix_accepted_to)
      pix_accepted_to = index + 1;
    core_activity_edge = clk_edges;
    traffic_before_reset = 1'b1;
    if (beat[32]) begin
      if (pix_in_tile)
        flag_event(FLAG_PIX);
      if (int'(beat[11:0]) > 4096 - candidates)
        flag_event(FLAG_BASE);
      pix_in_tile = 1'b1;
      pix_tile_beat = -1;
      if (table_tail - table_head >= QUEUE_DEPTH)
        fail("table queue overflow");
      table_tag_queue[table_tail % QUEUE_DEPTH] = int'(beat[15:12]);
      table_tile_queue[table_tail % QUEUE_DEPTH] = pix_tile_number[index];
      table_tail++;
    end
    else if (!pix_in_tile) begin
      flag_event(FLAG_PIX);
    end
    else begin
      pix_tile_beat++;
      if (beat[33]) begin
        if (pix_tile_beat < TILE_BEATS - 1)
          flag_event(FLAG_PIX);
        pix_in_tile = 1'b0;
      end
      else if (pix_tile_beat == TILE_BEATS - 1) begin
        flag_event(FLAG_PIX);
        pix_in_tile = 1'b0;
      end
    end
  endfunction

  function automatic void guide_taken(int index);
    logic [21:0] beat;
    bit closes;
    bit start_inside;
    int slot;
    beat = lum_mem[index][21:0];
    start_inside = beat[16] && lum_in_tile;
    lum_taken++;
    core_activity_edge = clk_edges;
    traffic_before_reset = 1'b1;
    if (beat[16]) begin
      if (lum_in_tile)
        flag_event(FLAG_LUM);
      lum_in_tile = 1'b1;
      lum_tile_beat = 0;
      lum_tile = lum_tile_number[index];
      flow_check = 1'b0;
      if (lum_tile >= 0 && static_answer[lum_tile] >= 0)
        lead_met[lum_tile] = pixel_tile_in(static_answer[lum_tile] + 1);
      if (guide_tail - guide_head >= QUEUE_DEPTH)
        fail("guide queue overflow");
      guide_tag_queue[guide_tail % QUEUE_DEPTH] = int'(beat[20:17]);
      guide_tile_queue[guide_tail % QUEUE_DEPTH] = lum_tile;
      guide_tail++;
    end
    else if (!lum_in_tile) begin
      flag_event(FLAG_LUM);
      return;
    end
    else begin
      lum_tile_beat++;
    end
    closes = beat[21] || lum_tile_beat == TILE_BEATS - 1;
    if (closes && !(beat[21] && lum_tile_beat == TILE_BEATS - 1))
      flag_event(FLAG_LUM);
    if (track_tail - track_head >= TRACK_DEPTH)
      fail("more guide beats in flight than the bench tracks");
    slot = track_tail % TRACK_DEPTH;
    track_edge[slot] = clk_edges;
    track_last[slot] = closes;
    track_inside[slot] = start_inside;
    track_tile[slot] = lum_tile;
    track_beat[slot] = lum_tile_beat;
    track_tail++;
    if (closes) begin
      lum_in_tile = 1'b0;
      flow_check = flows_on(index);
      flow_waited = 1'b0;
      flow_tile = lum_tile;
    end
  endfunction

  function automatic bit pixel_tile_in(int tile);
    int end_index;
    if (tile >= pix_headers)
      return 1'b1;
    end_index = tile + 1 < pix_headers ? pix_header_index[tile + 1] : pix_total;
    return pix_accepted_to >= end_index;
  endfunction

  // the next guide tile must follow after one cycle: this one ended normally, the next belongs to
  // the next table, and that table's pixel tile was in before this guide tile began
  function automatic bit flows_on(int index);
    int tile;
    tile = lum_tile;
    if (!guide_lead || tag_mode || sink_mode != SINK_READY || lum_mode != SOURCE_STEADY)
      return 1'b0;
    if (!lum_mem[index][21] || lum_tile_beat != TILE_BEATS - 1 || index + 1 >= lum_total || !lum_mem[index + 1][16])
      return 1'b0;
    if (tile < 0 || tile + 1 >= lum_starts || static_answer[tile] < 0)
      return 1'b0;
    return static_answer[tile + 1] == static_answer[tile] + 1 && lead_met[tile];
  endfunction

  function automatic bit guide_start_allowed(int index);
    int tile;
    if (!guide_lead || !lum_mem[index][16])
      return 1'b1;
    tile = lum_tile_number[index];
    if (tile < 0 || static_answer[tile] < 0)
      return 1'b1;
    if (pix_limit < pix_total && pix_next >= pix_limit && !pix_offer)
      return 1'b1;
    return pixel_tile_in(static_answer[tile] + 1);
  endfunction

  function automatic void depth_taken(logic [34:0] beat);
    logic [34:0] expected;
    int slot;
    int latency;
    int guide_tag;
    int guide_tile;
    int latency_limit;
    int released_before;

    dep_taken++;
    core_activity_edge = clk_edges;
    if (beat[34]) begin
      if (dep_tlasts < TLAST_LIMIT) begin
        tlast_edge[dep_tlasts] = clk_edges;
        tlast_epoch[dep_tlasts] = core_epoch;
      end
      dep_tlasts++;
    end
    if (track_head == track_tail) begin
      fail($sformatf("depth beat %0d with no guide beat waiting for it", dep_taken - 1));
      return;
    end
    slot = track_head % TRACK_DEPTH;
    track_head++;

    latency = clk_edges - track_edge[slot];
    latency_limit = LATENCY_DESIGN;
    if (track_inside[slot])
      latency_limit = LATENCY_LIMIT;

    if (track_beat[slot] == 0) begin
      if (guide_head == guide_tail) begin
        fail("depth tile with no guide tile started");
        return;
      end
      guide_tag = guide_tag_queue[guide_head % QUEUE_DEPTH];
      guide_tile = guide_tile_queue[guide_head % QUEUE_DEPTH];
      guide_head++;
      released_before = releases;
      answer_outcome = resolve_guide(guide_tag, answer_tile);
      if (releases - released_before > (answer_outcome == OUTCOME_EXACT ? 1 : 0))
        latency_limit = LATENCY_LIMIT;
      if (answer_outcome == 0)
        fail($sformatf("guide tile %0d (tag %0d) answered with no table", guide_tile, guide_tag));
      if (tag_mode && answer_outcome == OUTCOME_EXACT
          && (guide_tile < 0 || guide_tile >= answer_total || static_answer[guide_tile] != answer_tile))
        fail($sformatf("guide tile %0d meets table %0d, a pairing the vectors do not hold", guide_tile, answer_tile));
    end

    // the first beat of a tile that starts inside another or releases a table unused may take the full limit
    if (latency_measured) begin
      if (latency > latency_max)
        latency_max = latency;
      if (latency - 1 > latency_limit)
        fail($sformatf("depth beat presented %0d cycles after its guide beat, limit %0d (guide tile %0d beat %0d)",
                       latency - 1, latency_limit, track_tile[slot], track_beat[slot]));
    end

    if (!tag_mode) begin
      if (dep_index >= dep_total) begin
        fail($sformatf("depth beat %0d beyond the %0d expected", dep_index, dep_total));
        return;
      end
      expected = dep_mem[dep_index][34:0];
      if (expected[34] != track_last[slot])
        fail($sformatf("expected depth beat %0d has tlast %0d, the guide framing gives %0d", dep_index, expected[34],
                       track_last[slot]));
      dep_index++;
    end
    else if (answer_outcome == OUTCOME_EXACT) begin
      guide_tile = track_tile[slot];
      if (track_beat[slot] >= answer_count[guide_tile]) begin
        fail($sformatf("guide tile %0d longer than its %0d expected depth beats", guide_tile, answer_count[guide_tile]));
        return;
      end
      expected = dep_mem[answer_first[guide_tile] + track_beat[slot]][34:0];
    end
    else begin
      expected = {track_last[slot], 2'b00, 32'h0};
    end

    if (beat !== expected)
      fail($sformatf("depth beat %0d (guide tile %0d beat %0d, %s): got last %0d valid %b data %08x, expected last %0d valid %b data %08x",
                     dep_taken - 1, track_tile[slot], track_beat[slot],
                     tag_mode ? (answer_outcome == OUTCOME_EXACT ? "exact" : "invalid") : "in order",
                     beat[34], beat[33:32], beat[31:0], expected[34], expected[33:32], expected[31:0]));
  endfunction

  // models restart with the design
  function automatic void reset_core_models();
    pix_in_tile = 1'b0;
    lum_in_tile = 1'b0;
    table_head = 0;
    table_tail = 0;
    guide_head = 0;
    guide_tail = 0;
    track_head = 0;
    track_tail = 0;
    releases = 0;
    if (traffic_before_reset)
      tag_mode = 1'b1;
    core_epoch++;
    flags_lost($realtime);
  endfunction

  // sources and sink
  function automatic int draw_gap(int mode, int stream, int run_beat);
    if (mode == SOURCE_GAPS)
      return random_range(stream, 0, 3) == 0 ? random_range(stream, 1, 3) : 0;
    if (mode == SOURCE_RUN_GAPS)
      return run_beat % 8 == 0 ? random_range(stream, 0, 3) : 0;
    return 0;
  endfunction

  function automatic void drive_pixel(bit transfer);
    logic [31:0] noise;
    if (transfer) begin
      pix_run_beat = pix_mem[pix_offer_index][32] ? 0 : pix_run_beat + 1;
      pix_next = pix_offer_index + 1;
      pix_offer = 1'b0;
      pix_gap = draw_gap(pix_mode, STREAM_PIX, pix_run_beat);
    end
    if (!pix_offer) begin
      if (pix_gap > 0)
        pix_gap--;
      else if (pix_next < pix_limit && pix_next < pix_total) begin
        pix_offer = 1'b1;
        pix_offer_index = pix_next;
      end
    end
    pix_tvalid = pix_offer;
    noise = random_next(STREAM_IDLE);
    if (pix_offer)
      {pix_tlast, pix_tuser, pix_tdata} = pix_mem[pix_offer_index][33:0];
    else
      {pix_tlast, pix_tuser, pix_tdata} = {noise[1:0], noise ^ 32'h5A5A_C3C3};
  endfunction

  function automatic void drive_guide(bit transfer);
    logic [31:0] noise;
    if (transfer) begin
      lum_next = lum_offer_index + 1;
      lum_offer = 1'b0;
      lum_gap = draw_gap(lum_mode, STREAM_LUM, 1);
    end
    if (!lum_offer) begin
      if (lum_gap > 0)
        lum_gap--;
      else if (lum_next < lum_limit && lum_next < lum_total && guide_start_allowed(lum_next)) begin
        lum_offer = 1'b1;
        lum_offer_index = lum_next;
      end
    end
    lum_tvalid = lum_offer;
    noise = random_next(STREAM_IDLE);
    if (lum_offer)
      {lum_tlast, lum_tuser, lum_tdata} = lum_mem[lum_offer_index][21:0];
    else
      {lum_tlast, lum_tuser, lum_tdata} = noise[21:0];
  endfunction

  function automatic void drive_sink();
    case (sink_mode)
      SINK_READY: dep_ready_offer = 1'b1;
      SINK_RANDOM: begin
        if (sink_stall > 0) begin
          sink_stall--;
          dep_ready_offer = 1'b0;
        end
        else if (random_range(STREAM_SINK, 0, 511) == 0) begin
          sink_stall = random_range(STREAM_SINK, 20, 80);
          dep_ready_offer = 1'b0;
        end
        else begin
          dep_ready_offer = random_range(STREAM_SINK, 0, 3) != 0;
        end
      end
      default: dep_ready_offer = 1'b0;
    endcase
    dep_tready = dep_ready_offer;
  endfunction

  // core side: transfers at the edge just passed, then checks, then the next offers
  always @(negedge clk) begin : core_side
    bit pix_transfer;
    bit lum_transfer;
    bit dep_transfer;
    bit in_reset;
    bit checks_on;
    logic [34:0] payload;

    pix_transfer = pix_offer && pix_ready_sample;
    lum_transfer = lum_offer && lum_ready_sample;
    if (flow_check && lum_offer) begin
      if (lum_ready_sample && !flow_waited) begin
        fail($sformatf("lum_tready high in the first cycle of the first beat of guide tile %0d", flow_tile + 1));
        flow_check = 1'b0;
      end
      else if (!lum_ready_sample && flow_waited) begin
        fail($sformatf("lum_tready low for a second cycle between guide tiles %0d and %0d, the next table being ready",
                       flow_tile, flow_tile + 1));
        flow_check = 1'b0;
      end
      flow_waited = 1'b1;
    end
    dep_transfer = dep_valid_sample && dep_ready_offer;
    if (pix_transfer)
      pixel_taken(pix_offer_index);
    if (lum_transfer)
      guide_taken(lum_offer_index);
    if (dep_transfer)
      depth_taken(dep_payload_sample);
    if (core_reset_pending && clk_edges >= core_hold_from) begin
      core_reset_pending = 1'b0;
      reset_core_models();
    end

    if (clk_edges >= trace_from && clk_edges <= trace_to)
      $display("edge %0d rst_n %b pix %b%b lum %b%b dep %b%b last %b user %b data %08x", clk_edges, rst_n, pix_tvalid,
               pix_tready, lum_tvalid, lum_tready, dep_tvalid, dep_tready, dep_tlast, dep_tuser, dep_tdata);
    checks_on = clk_edges >= 3;
    in_reset = clk_edges >= core_hold_from + reset_slack && clk_edges <= core_hold_to;
    payload = {dep_tlast, dep_tuser, dep_tdata};
    if (checks_on) begin
      if ($isunknown({pix_tready, lum_tready, dep_tvalid}))
        fail($sformatf("unknown handshake output: pix_tready %b lum_tready %b dep_tvalid %b", pix_tready, lum_tready,
                       dep_tvalid));
      if (dep_tvalid === 1'b1 && $isunknown(payload))
        fail("unknown depth beat offered");
      if (in_reset && (pix_tready !== 1'b0 || lum_tready !== 1'b0 || dep_tvalid !== 1'b0))
        fail($sformatf("port open in core reset: pix_tready %b lum_tready %b dep_tvalid %b", pix_tready, lum_tready,
                       dep_tvalid));
      if (clk_edges >= core_hold_from + reset_slack && clk_edges <= pix_closed_to && pix_tready !== 1'b0)
        fail("pix_tready high before the tile buffers can have been cleared");
      if (clk_edges == pix_open_edge && pix_tready !== 1'b1)
        fail($sformatf("pix_tready %b on clk edge %0d after rst_n rose, expected to rise there", pix_tready, OPEN_EDGE));
      if (dep_valid_sample && !dep_ready_offer && !(clk_edges >= core_hold_from && clk_edges <= core_hold_to + 1)) begin
        if (dep_tvalid !== 1'b1)
          fail("dep_tvalid dropped before its beat was taken");
        else if (payload !== dep_payload_sample)
          fail($sformatf("depth beat changed while stalled: %09x to %09x", dep_payload_sample, payload));
      end
    end
    pix_ready_sample = pix_tready === 1'b1;
    lum_ready_sample = lum_tready === 1'b1;
    dep_valid_sample = dep_tvalid === 1'b1;
    dep_payload_sample = payload;
    drive_pixel(pix_transfer);
    drive_guide(lum_transfer);
    drive_sink();
  end

  // apb side checks
  always @(negedge pclk) begin : apb_side
    if (pclk_edges >= 3) begin
      if ($isunknown(apb_pready))
        fail("apb_pready unknown");
      if (pclk_edges >= apb_hold_from && pclk_edges <= apb_hold_to && apb_pready !== 1'b0)
        fail("apb_pready high in APB reset");
    end
  end

  // resets, kept clear of the clock edges so that the first edge after each change is known
  task automatic clear_of_clk();
    real now_ns;
    now_ns = $realtime;
    if (now_ns - clk_rise_ns < 0.05 || clk_rise_ns + period_ns - now_ns < 0.05)
      #0.1;
  endtask

  task automatic clear_of_pclk();
    real now_ns;
    now_ns = $realtime;
    if (now_ns - pclk_rise_ns < 0.2 || pclk_rise_ns + PCLK_NS - now_ns < 0.2)
      #0.5;
  endtask

  // Handshake outputs must be low from the first edge after rst_n falls. A ready still high in the
  // next cycle would take a beat on the edge at which the unit reset clears the logic behind it.
  task automatic core_reset_fall(bit restart);
    clear_of_clk();
    rst_n = 1'b0;
    core_hold_from = clk_edges + 1;
    core_hold_to = 32'h3FFF_FFFF;
    pix_closed_to = 32'h3FFF_FFFF;
    pix_open_edge = 32'h3FFF_FFFF;
    core_reset_pending = 1'b1;
    core_resets++;
    if (restart)
      restart_sources();
  endtask

  task automatic core_reset_rise();
    clear_of_clk();
    rst_n = 1'b1;
    core_hold_to = clk_edges + 2;
    pix_closed_to = clk_edges + OPEN_EDGE - 1;
    pix_open_edge = clk_edges + OPEN_EDGE;
  endtask

  task automatic pulse_core_reset(real width_ns, bit restart);
    core_reset_fall(restart);
    #(width_ns);
    core_reset_rise();
  endtask

  task automatic apb_reset_fall();
    clear_of_pclk();
    presetn = 1'b0;
    apb_hold_from = pclk_edges + 1;
    apb_hold_to = 32'h3FFF_FFFF;
    for (int b = 0; b < 3; b++)
      flag_upper_ns[b] = $realtime - SETTLE_NS;
  endtask

  task automatic apb_reset_rise();
    clear_of_pclk();
    presetn = 1'b1;
    apb_hold_to = pclk_edges + 2;
    flags_lost($realtime);
  endtask

  // the pixel source restarts its tile from the header and the guide source the same tile
  function automatic void restart_sources();
    int header;
    int tile;
    header = pix_offer ? pix_offer_index : pix_next;
    if (header >= pix_total)
      header = pix_total - 1;
    while (header > 0 && !pix_mem[header][32])
      header--;
    if (header == pix_next && !pix_offer && header > 0) begin
      header--;
      while (header > 0 && !pix_mem[header][32])
        header--;
    end
    tile = pix_tile_number[header];
    pix_offer = 1'b0;
    pix_gap = 0;
    pix_next = header;
    pix_tvalid = 1'b0;
    lum_offer = 1'b0;
    lum_gap = 0;
    lum_tvalid = 1'b0;
    if (tile >= 0 && tile < lum_starts)
      lum_next = lum_start_index[tile];
    $display("sources restart at tile %0d (pixel beat %0d, guide beat %0d)", tile, pix_next, lum_next);
  endfunction

  // apb master, driving on the falling edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data, input bit at_once,
                            input int wait_limit, output logic [31:0] read_data, output logic error);
    int waits;
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    if (!at_once || pclk === 1'b1)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits <= wait_limit) begin
      waits++;
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1)
      fail($sformatf("APB %s of 0x%03x not completed after %0d wait states", write ? "write" : "read", address, waits - 1));
    else if ($isunknown(error) || (!write && $isunknown(read_data)))
      fail($sformatf("APB %s of 0x%03x completes with unknown pslverr or prdata", write ? "write" : "read", address));
    @(negedge pclk);
    apb_done_ns = $realtime - PCLK_NS / 2.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = random_next(STREAM_IDLE);
    apb_paddr = apb_pwdata[27:16];
    apb_busy = 1'b0;
  endtask

  // a setup cycle that selects this block, then an access phase of another slave on the shared penable
  task automatic foreign_write(logic [11:0] address, logic [31:0] data);
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    apb_pwrite = 1'b1;
    apb_pwdata = data;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b1;
    repeat (2) @(negedge pclk);
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = random_next(STREAM_IDLE);
    apb_paddr = apb_pwdata[27:16];
    apb_busy = 1'b0;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, logic expect_error);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, 1'b0, 0, ignored, error);
    if (error !== expect_error)
      fail($sformatf("write of 0x%08x to 0x%03x: pslverr %b, expected %b", data, address, error, expect_error));
    if (address == ADDR_STATUS && !error)
      flags_cleared(data[2:0], apb_done_ns);
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data, input logic expect_error);
    logic error;
    apb_access(1'b0, address, 32'h0, 1'b0, 0, data, error);
    if (error !== expect_error)
      fail($sformatf("read of 0x%03x: pslverr %b, expected %b", address, error, expect_error));
    if (address == ADDR_STATUS)
      check_status(data, apb_done_ns - PCLK_NS);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic expect_error);
    logic [31:0] data;
    register_read(address, data, expect_error);
    if (data !== expected)
      fail($sformatf("read of 0x%03x gives 0x%08x, expected 0x%08x", address, data, expected));
  endtask

  task automatic poll_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, real limit_ns, string what);
    logic [31:0] data;
    real start_ns;
    start_ns = $realtime;
    forever begin
      register_read(address, data, 1'b0);
      if ((data & mask) == expected)
        return;
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("%s: 0x%03x reads 0x%08x, waited for 0x%08x", what, address, data, expected));
        return;
      end
    end
  endtask

  task automatic write_iterations(int iterations);
    register_write(ADDR_CTRL, 32'(iterations), 1'b0);
    expect_read(ADDR_CTRL, 32'(iterations), 1'b0);
  endtask

  // power-up: both resets at once, the sink held off as a stalled stitcher would be
  task automatic power_up();
    logic [31:0] info;
    sink_mode = SINK_HOLD;
    repeat (random_range(STREAM_TEST, 4, 7)) @(negedge pclk);
    #(real'(random_range(STREAM_TEST, 500, 4000)) / 1000.0);
    apb_reset_rise();
    while (clk_edges < 48)
      @(negedge clk);
    #(real'(random_range(STREAM_TEST, 50, 350)) / 1000.0);
    core_reset_rise();
    repeat (4) @(negedge pclk);
    register_read(ADDR_INFO, info, 1'b0);
    candidates = int'(info[4:0]);
    if (info[31:5] != 0 || candidates < 12 || candidates > 16)
      fail($sformatf("INFO reads 0x%08x", info));
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // vector traffic: iterations changes wait until the tables before have left blur
  task automatic run_traffic(bit idle_after_first);
    int current;
    int wanted;
    int next_barrier;
    int t;

    current = 0;
    for (t = 0; t < pix_headers && current == 0; t++)
      current = table_iterations[t];
    if (current == 0)
      current = 8;
    write_iterations(current);

    traffic_expected = 1'b1;
    core_activity_edge = clk_edges;
    lum_limit = lum_total;
    t = 0;
    forever begin
      next_barrier = -1;
      for (int u = t; u < pix_headers && next_barrier < 0; u++) begin
        wanted = table_iterations[u];
        if ((wanted != 0 && wanted != current) || (idle_after_first && u == 1))
          next_barrier = u;
      end
      if (next_barrier < 0) begin
        pix_limit = pix_total;
        break;
      end
      if (tag_mode && table_iterations[next_barrier] != 0 && table_iterations[next_barrier] != current)
        fail("iterations change after a core reset is not supported by the bench");
      pix_limit = pix_header_index[next_barrier];
      while (pix_next < pix_limit || pix_offer)
        @(negedge clk);
      if (idle_after_first && next_barrier == 1) begin
        wait_clk(3000);
        core_activity_edge = clk_edges;
      end
      wanted = table_iterations[next_barrier];
      if (wanted != 0 && wanted != current) begin
        while (dep_index < table_barrier[next_barrier])
          @(negedge clk);
        write_iterations(wanted);
        current = wanted;
      end
      t = next_barrier + 1;
      idle_after_first = 1'b0;
      pix_limit = pix_total;
      if (t >= pix_headers)
        break;
    end
  endtask

  // the run is over when both sources are done and every guide beat has its depth beat
  function automatic bit guide_waiting_for_table();
    return lum_offer && lum_mem[lum_offer_index][16] && table_head == table_tail;
  endfunction

  task automatic wait_traffic_done();
    int quiet;
    traffic_expected = 1'b1;
    forever begin
      @(negedge clk);
      if (pix_next >= pix_total && !pix_offer && track_head == track_tail
          && (tag_mode || dep_index >= dep_total)
          && ((lum_next >= lum_total && !lum_offer) || guide_waiting_for_table()))
        break;
    end
    quiet = dep_taken;
    wait_clk(2000);
    if (dep_taken != quiet)
      fail($sformatf("%0d depth beats after the expected end", dep_taken - quiet));
    traffic_expected = 1'b0;
  endtask

  task automatic final_checks(bit counts_exact);
    logic [31:0] data;
    if (!tag_mode && dep_index != dep_total)
      fail($sformatf("%0d depth beats checked, %0d expected", dep_index, dep_total));
    if (counts_exact && (pix_taken != pix_total || lum_taken != lum_total))
      fail($sformatf("beats taken: pix %0d of %0d, lum %0d of %0d", pix_taken, pix_total, lum_taken, lum_total));
    if (!tag_mode && counts_exact && releases != static_releases)
      fail($sformatf("%0d tables released, the tag rule over the case gives %0d", releases, static_releases));
    #(SETTLE_NS);
    register_read(ADDR_STATUS, data, 1'b0);
    expect_read(ADDR_TILES, 32'(releases), 1'b0);
    $display("%s: %0d pixel, %0d guide and %0d depth beats, %0d depth tiles, %0d tables released, STATUS 0x%0x, %0d core resets",
             test_name, pix_taken, lum_taken, dep_taken, dep_tlasts, releases, data, core_resets);
  endtask

  task automatic print_rate_figures();
    int steady;
    steady = 0;
    for (int i = 2; i < dep_tlasts && i < TLAST_LIMIT; i++) begin
      if (tlast_epoch[i] == tlast_epoch[i - 1] && tlast_edge[i] - tlast_edge[i - 1] > steady)
        steady = tlast_edge[i] - tlast_edge[i - 1];
    end
    if (dep_tlasts < 4)
      fail($sformatf("only %0d depth tiles, too few for a steady tile rate", dep_tlasts));
    if (steady > RATE_LIMIT)
      fail($sformatf("%0d cycles per tile, more than %0d", steady, RATE_LIMIT));
    $display("FIGURE tile_cycles %0d", steady);
    $display("FIGURE slice_latency %0d", latency_max);
  endtask

  // flags shared with forked processes
  bit poller_on = 1'b0;
  bit sweep_on = 1'b0;
  bit sweep_running = 1'b0;
  bit sweep_zero = 1'b0;
  bit disturbance_done = 1'b0;

  // status poller: reads STATUS at intervals and clears what it finds

  task automatic status_poller();
    logic [31:0] data;
    while (poller_on) begin
      #(2000.0);
      if (!poller_on)
        break;
      register_read(ADDR_STATUS, data, 1'b0);
      if (data[2:0] != 0)
        register_write(ADDR_STATUS, data, 1'b0);
    end
  endtask

  // runs
  task automatic run_vectors(bit idle_after_first);
    load_case();
    pix_limit = 0;
    run_traffic(idle_after_first);
    wait_traffic_done();
  endtask

  task automatic test_workload();
    sink_mode = SINK_READY;
    latency_measured = 1'b1;
    run_vectors(1'b0);
    poller_on = 1'b0;
    final_checks(1'b1);
    print_rate_figures();
  endtask

  task automatic test_gaps();
    pix_mode = SOURCE_GAPS;
    lum_mode = SOURCE_GAPS;
    sink_mode = SINK_RANDOM;
    run_vectors(1'b1);
    final_checks(1'b1);
  endtask

  task automatic test_plain(int pixel_mode, int guide_mode, int depth_mode);
    pix_mode = pixel_mode;
    lum_mode = guide_mode;
    sink_mode = depth_mode;
    latency_measured = depth_mode == SINK_READY;
    poller_on = 1'b1;
    fork
      status_poller();
    join_none
    run_vectors(1'b0);
    poller_on = 1'b0;
    while (apb_busy)
      @(negedge pclk);
    final_checks(1'b1);
  endtask

  // an access that starts in the first pclk cycle after a core reset ends
  task automatic access_after_core_reset();
    logic [31:0] data;
    logic error;
    apb_access(1'b0, ADDR_CTRL, 32'h0, 1'b1, 0, data, error);
    if (error !== 1'b0 || data[31:4] != 0 || data[3:0] == 0 || data[3:0] > 8)
      fail($sformatf("CTRL read in the first cycle after rst_n: 0x%08x pslverr %b", data, error));
  endtask

  task automatic core_reset_at_guide_beat(int beat, bit restart);
    int epoch;
    epoch = core_epoch;
    while (!(core_epoch == epoch && lum_in_tile && lum_tile_beat >= beat))
      @(negedge clk);
    sink_mode = SINK_HOLD;
    wait_clk(random_range(STREAM_TEST, 8, 40));
    #(real'(random_range(STREAM_TEST, 50, 350)) / 1000.0);
    core_reset_fall(restart);
    wait_clk(random_range(STREAM_TEST, 3, 16));
    #(real'(random_range(STREAM_TEST, 50, 350)) / 1000.0);
    core_reset_rise();
    access_after_core_reset();
    wait_clk(random_range(STREAM_TEST, 0, 20));
    sink_mode = SINK_READY;
  endtask

  task automatic test_core_reset();
    sink_mode = SINK_READY;
    disturbance_done = 1'b0;
    fork
      begin
        for (int i = 0; i < reset_plan.len(); i++)
          core_reset_at_guide_beat(6000, reset_plan[i] == "r");
        disturbance_done = 1'b1;
      end
    join_none
    run_vectors(1'b0);
    while (!disturbance_done)
      @(negedge clk);
    wait_traffic_done();
    final_checks(1'b0);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic error;
    int iterations;
    int tile;

    sink_mode = SINK_READY;
    disturbance_done = 1'b0;
    fork
      begin
        while (pix_headers == 0)
          @(negedge clk);
        tile = pix_headers > 1 ? 1 : 0;
        while (pix_taken < pix_header_index[tile] + 5000)
          @(negedge clk);
        while (apb_busy)
          @(negedge pclk);
        apb_busy = 1'b1;
        case_iterations(iterations);

        @(negedge pclk);
        #(real'(random_range(STREAM_TEST, 500, 4000)) / 1000.0);
        apb_reset_fall();

        // an access held against pready while in reset
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_paddr = ADDR_STATUS;
        apb_pwrite = 1'b0;
        @(negedge pclk);
        apb_penable = 1'b1;
        repeat (random_range(STREAM_TEST, 2, 5)) @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        @(negedge pclk);
        #(real'(random_range(STREAM_TEST, 500, 4000)) / 1000.0);
        apb_reset_rise();
        apb_busy = 1'b0;

        // a write set up in the first cycle after presetn rises
        apb_access(1'b1, ADDR_CTRL, 32'(iterations), 1'b1, 8, data, error);
        if (error !== 1'b0)
          fail("CTRL write in the first cycle after presetn gives pslverr");
        expect_read(ADDR_CTRL, 32'(iterations), 1'b0);
        register_read(ADDR_STATUS, data, 1'b0);
        register_read(ADDR_TILES, data, 1'b0);
        if (data > releases)
          fail($sformatf("TILES reads %0d after presetn, only %0d released", data, releases));
        expect_read(ADDR_INFO, 32'(candidates), 1'b0);
        disturbance_done = 1'b1;
      end
    join_none
    run_vectors(1'b0);
    while (!disturbance_done)
      @(negedge clk);
    final_checks(1'b1);
  endtask

  // iterations of the first table that the vectors answer in full
  task automatic case_iterations(output int iterations);
    iterations = 8;
    for (int t = 0; t < pix_headers; t++)
      if (table_iterations[t] != 0) begin
        iterations = table_iterations[t];
        break;
      end
  endtask

  task automatic test_iterations();
    int iterations;
    sink_mode = SINK_READY;
    latency_measured = 1'b1;
    load_case();
    case_iterations(iterations);
    write_iterations(iterations);
    #(500.0);
    wait_clk(random_range(STREAM_TEST, 0, 7));
    #(real'(random_range(STREAM_TEST, 50, 350)) / 1000.0);
    pulse_core_reset(real'(random_range(STREAM_TEST, 3, 12)) * period_ns, 1'b0);
    expect_read(ADDR_CTRL, 32'(iterations), 1'b0);
    pix_limit = 0;
    run_traffic(1'b0);
    wait_traffic_done();
    final_checks(1'b1);
  endtask

  // status: the core reset swept across a pclk period while TILES and STATUS are read back
  task automatic test_status();
    logic [31:0] data;
    int rounds;
    int base_tag;
    int start_count;
    real offset_ns;
    real width_ns;

    rounds = 8;
    sink_mode = SINK_READY;
    latency_measured = 1'b1;
    write_iterations(1);
    traffic_expected = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      base_tag = (3 * round) % 16;
      start_count = dep_taken;
      for (int k = 0; k < 3; k++)
        add_short_tile((base_tag + k) % 16, 100 + 7 * round);
      pix_limit = pix_total;
      lum_limit = lum_total;
      while (dep_taken < start_count + 3 || track_head != track_tail)
        @(negedge clk);
      poll_register(ADDR_TILES, 32'hFFFF_FFFF, 32'd3, 20000.0, "three tables released");
      poll_register(ADDR_STATUS, 32'h7, 32'h3, 5000.0, "framing flags of the short tiles");
      register_write(ADDR_STATUS, 32'h7, 1'b0);
      expect_read(ADDR_STATUS, 32'h0, 1'b0);

      sweep_on = 1'b1;
      sweep_running = 1'b1;
      sweep_zero = 1'b0;
      fork
        tiles_sweep_reader();
      join_none
      @(posedge pclk);
      offset_ns = 20.0 + real'(round) * PCLK_NS / real'(rounds) + real'(random_range(STREAM_TEST, 0, 999)) / 1000.0;
      width_ns = round % 2 == 0 ? 0.25 : real'(random_range(STREAM_TEST, 4, 24)) * period_ns;
      #(offset_ns);
      pulse_core_reset(width_ns, 1'b0);
      repeat (2000) begin
        if (sweep_zero)
          break;
        @(negedge pclk);
      end
      if (!sweep_zero)
        fail("TILES never returns to 0 after a core reset");
      #(600.0);
      sweep_on = 1'b0;
      while (sweep_running)
        @(negedge pclk);
    end
    traffic_expected = 1'b0;
    #(SETTLE_NS);
    register_read(ADDR_STATUS, data, 1'b0);
    expect_read(ADDR_TILES, 32'h0, 1'b0);
  endtask

  // TILES may read the old count or 0 across a core reset, never a mix, and STATUS stays clear
  task automatic tiles_sweep_reader();
    logic [31:0] data;
    while (sweep_on) begin
      register_read(ADDR_TILES, data, 1'b0);
      if (data == 0)
        sweep_zero = 1'b1;
      else if (data != 3 || sweep_zero)
        fail($sformatf("TILES reads %0d across a core reset, old value 3, reset value 0%s", data,
                       sweep_zero ? " already seen" : ""));
      register_read(ADDR_STATUS, data, 1'b0);
      if (data != 0)
        fail($sformatf("STATUS reads 0x%08x across a core reset", data));
    end
    sweep_running = 1'b0;
  endtask

  // registers: reset values, access rules, error responses and the sticky flags
  task automatic test_registers();
    logic [11:0] unmapped [0:7];
    logic [31:0] data;
    logic [31:0] noise;
    logic error;
    real event_ns;
    int start_count;

    unmapped[0] = 12'h010;
    unmapped[1] = 12'h014;
    unmapped[2] = 12'h01C;
    unmapped[3] = 12'h040;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'h400;
    unmapped[6] = 12'h800;
    unmapped[7] = 12'hFFC;
    sink_mode = SINK_READY;
    latency_measured = 1'b1;

    expect_read(ADDR_CTRL, 32'd8, 1'b0);
    expect_read(ADDR_STATUS, 32'd0, 1'b0);
    expect_read(ADDR_TILES, 32'd0, 1'b0);
    expect_read(ADDR_INFO, 32'(candidates), 1'b0);
    for (int i = 0; i < 8; i++)
      expect_read(unmapped[i], 32'h0, 1'b1);

    // CTRL takes 1 to 8 in bits 3:0 and ignores the rest
    for (int value = 1; value <= 8; value++) begin
      noise = random_next(STREAM_TEST) & 32'hFFFF_FFF0;
      register_write(ADDR_CTRL, noise | 32'(value), 1'b0);
      expect_read(ADDR_CTRL, 32'(value), 1'b0);
    end
    for (int value = 9; value <= 16; value++) begin
      noise = random_next(STREAM_TEST) & 32'hFFFF_FFF0;
      register_write(ADDR_CTRL, noise | 32'(value % 16), 1'b1);
      expect_read(ADDR_CTRL, 32'd8, 1'b0);
    end

    // writes seen only through another slave's access phase change nothing
    foreign_write(ADDR_CTRL, 32'd5);
    expect_read(ADDR_CTRL, 32'd8, 1'b0);

    // read-only and unmapped writes change nothing
    register_write(ADDR_TILES, 32'hFFFF_FFFF, 1'b1);
    register_write(ADDR_INFO, 32'hFFFF_FFFF, 1'b1);
    for (int i = 0; i < 8; i++)
      register_write(unmapped[i], random_next(STREAM_TEST), 1'b1);
    expect_read(ADDR_CTRL, 32'd8, 1'b0);
    expect_read(ADDR_STATUS, 32'd0, 1'b0);
    expect_read(ADDR_TILES, 32'd0, 1'b0);
    expect_read(ADDR_INFO, 32'(candidates), 1'b0);

    write_iterations(1);
    traffic_expected = 1'b1;

    // a data beat without a header sets PIX_FRAMING only
    add_pixel(1'b0, 1'b0, random_next(STREAM_TEST));
    pix_limit = pix_total;
    lum_limit = lum_total;
    poll_register(ADDR_STATUS, 32'h7, 32'h1, 5000.0, "PIX_FRAMING after a beat without header");
    register_write(ADDR_STATUS, 32'h0, 1'b0);
    expect_read(ADDR_STATUS, 32'h1, 1'b0);
    register_write(ADDR_STATUS, 32'hFFFF_FFF6, 1'b0);
    expect_read(ADDR_STATUS, 32'h1, 1'b0);
    foreign_write(ADDR_STATUS, 32'h7);
    expect_read(ADDR_STATUS, 32'h1, 1'b0);
    register_write(ADDR_STATUS, 32'h1, 1'b0);
    expect_read(ADDR_STATUS, 32'h0, 1'b0);

    // the highest legal base, then one above it
    start_count = dep_taken;
    add_short_tile(0, 4096 - candidates);
    pix_limit = pix_total;
    lum_limit = lum_total;
    while (dep_taken < start_count + 1)
      @(negedge clk);
    #(SETTLE_NS);
    expect_read(ADDR_STATUS, 32'h3, 1'b0);
    expect_read(ADDR_TILES, 32'h1, 1'b0);
    add_short_tile(1, 4097 - candidates);
    pix_limit = pix_total;
    lum_limit = lum_total;
    while (dep_taken < start_count + 2)
      @(negedge clk);
    #(SETTLE_NS);
    expect_read(ADDR_STATUS, 32'h7, 1'b0);
    register_write(ADDR_STATUS, 32'h2, 1'b0);
    expect_read(ADDR_STATUS, 32'h5, 1'b0);
    register_write(ADDR_STATUS, 32'h5, 1'b0);
    expect_read(ADDR_STATUS, 32'h0, 1'b0);
    poll_register(ADDR_TILES, 32'hFFFF_FFFF, 32'h2, 5000.0, "two tables released");
    register_write(ADDR_TILES, 32'h0, 1'b1);
    expect_read(ADDR_TILES, 32'h2, 1'b0);

    // clears swept against a flag on its way from the core
    for (int trial = 0; trial < 16; trial++) begin
      start_count = pix_taken;
      add_pixel(1'b0, 1'b0, random_next(STREAM_TEST));
      pix_limit = pix_total;
      while (pix_taken == start_count)
        @(negedge clk);
      event_ns = $realtime;
      #(real'(trial) * 7.0 + real'(random_range(STREAM_TEST, 0, 999)) / 1000.0);
      register_write(ADDR_STATUS, 32'h1, 1'b0);
      #(SETTLE_NS - ($realtime - event_ns) + 50.0);
      register_read(ADDR_STATUS, data, 1'b0);
      if (data[0])
        register_write(ADDR_STATUS, 32'h1, 1'b0);
    end

    // presetn alone: APB registers back to their reset values, the core keeps its count
    #(real'(random_range(STREAM_TEST, 0, 9999)) / 1000.0);
    apb_reset_fall();
    repeat (random_range(STREAM_TEST, 2, 6)) @(negedge pclk);
    #(real'(random_range(STREAM_TEST, 500, 4000)) / 1000.0);
    apb_reset_rise();
    apb_access(1'b0, ADDR_CTRL, 32'h0, 1'b1, 8, data, error);
    if (data !== 32'd8 || error !== 1'b0)
      fail($sformatf("CTRL after presetn reads 0x%08x pslverr %b", data, error));
    expect_read(ADDR_STATUS, 32'h0, 1'b0);
    register_read(ADDR_TILES, data, 1'b0);
    if (data != 0 && data != 2)
      fail($sformatf("TILES after presetn reads %0d", data));
    poll_register(ADDR_TILES, 32'hFFFF_FFFF, 32'h2, 5000.0, "TILES restored after presetn");
    expect_read(ADDR_INFO, 32'(candidates), 1'b0);

    // rst_n alone: the count restarts, CTRL and STATUS stay
    write_iterations(3);
    add_pixel(1'b0, 1'b0, random_next(STREAM_TEST));
    pix_limit = pix_total;
    poll_register(ADDR_STATUS, 32'h7, 32'h1, 5000.0, "PIX_FRAMING before a core reset");
    #(real'(random_range(STREAM_TEST, 0, 9999)) / 1000.0);
    pulse_core_reset(real'(random_range(STREAM_TEST, 2, 10)) * period_ns, 1'b0);
    poll_register(ADDR_TILES, 32'hFFFF_FFFF, 32'h0, 5000.0, "TILES after a core reset");
    expect_read(ADDR_CTRL, 32'd3, 1'b0);
    expect_read(ADDR_STATUS, 32'h1, 1'b0);
    traffic_expected = 1'b0;
  endtask

  // watchdog: a time limit for the run and a limit on silence at the core ports
  initial begin : watchdog
    forever begin
      #(1000.0);
      if (watchdog_ns > 0.0 && $realtime > watchdog_ns)
        fail_now($sformatf("watchdog: run longer than %0.0f ns", watchdog_ns));
      if (traffic_expected && clk_edges - core_activity_edge > QUIET_CYCLES)
        fail_now($sformatf("watchdog: no transfer at the core ports for %0d cycles", QUIET_CYCLES));
    end
  end

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if (test_name == "core_reset" || test_name == "apb_reset")
      case_name = "resets";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("vectors=%s", vector_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("reset_slack=%d", reset_slack));
    void'($value$plusargs("reset_plan=%s", reset_plan));
    random_seed(seed);
    watchdog_ns = 2.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    $display("test %s, case %s, seed %0d, clk %0.4f ns", test_name, case_name, seed, period_ns);

    power_up();
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "iterations": test_iterations();
      "status": test_status();
      "framing": begin
        guide_lead = 1'b1;
        test_plain(SOURCE_STEADY, SOURCE_STEADY, SINK_READY);
      end
      "extremes": test_plain(SOURCE_STEADY, SOURCE_STEADY, SINK_RANDOM);
      "merge": test_plain(SOURCE_RUN_GAPS, SOURCE_STEADY, SINK_READY);
      "tags": test_plain(SOURCE_STEADY, SOURCE_GAPS, SINK_RANDOM);
      "registers": test_registers();
      default: fail_now({"unknown test ", test_name});
    endcase

    if (error_count != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
