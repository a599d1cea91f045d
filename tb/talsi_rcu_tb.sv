// Talsi-RCU testbench

`timescale 1ns/1ps

module talsi_rcu_tb;
  import rcu_pkg::*;

  // limits of the bench
  localparam int CASE_LIMIT = 4096;
  localparam int CASE_BITS = 288;
  localparam int REG_TIMEOUT = 4000;
  localparam int IDLE_TIMEOUT = 6000;
  localparam int RESET_ENTRY_LIMIT = 4;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int STALL_NS = 40000;

  // default results
  localparam logic [127:0] BINARY_QNAN = 128'h7FFF8000_00000000_00000000_00000000;
  localparam logic [127:0] DECIMAL_QNAN = 128'h7C000000_00000000_00000000_00000000;
  localparam logic [3:0] FLAGS_INVALID = 4'b1000;
  localparam logic [3:0] FLAGS_OVERFLOW = 4'b0101;
  localparam logic [3:0] FLAGS_UNDERFLOW = 4'b0011;

  typedef struct packed {
    logic [127:0] operand;
    logic         dir;
    logic [2:0]   rnd;
    logic [5:0]   tag;
    logic [127:0] result;
    logic [3:0]   flags;
    logic         table_err;
    logic         rechecks;
    logic         timed;
    logic         uses_table;
    logic [15:0]  entry;
    logic [31:0]  number;
    logic [63:0]  accepted;
  } conversion_t;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         svc_clk = 1'b0;
  logic         svc_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_operand = '0;
  logic         req_dir = 1'b0;
  logic [2:0]   req_rnd = '0;
  logic [5:0]   req_tag = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [127:0] rsp_result;
  logic [3:0]   rsp_flags;
  logic         rsp_table_err;
  logic [5:0]   rsp_tag;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  talsi_rcu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .svc_clk       (svc_clk),
    .svc_rst_n     (svc_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_operand   (req_operand),
    .req_dir       (req_dir),
    .req_rnd       (req_rnd),
    .req_tag       (req_tag),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_result    (rsp_result),
    .rsp_flags     (rsp_flags),
    .rsp_table_err (rsp_table_err),
    .rsp_tag       (rsp_tag),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name = "";
  string cases_dir = "tests/cases";
  string case_file = "";
  real   clk_period = 1.176;
  real   svc_period = 2.0;
  int    seed = 1;
  bit    clocks_on = 1'b0;
  bit    test_started = 1'b0;

  // bookkeeping
  int     error_count = 0;
  longint cycle = 0;
  bit     checks_on = 1'b0;
  bit     finished = 1'b0;
  longint progress_events = 0;

  // case file and table image
  logic [CASE_BITS-1:0] case_memory [0:CASE_LIMIT-1];
  logic [CASE_BITS-1:0] table_lines [0:TABLE_WORDS];
  logic [127:0]         table_image [0:TABLE_WORDS-1];
  bit                   entry_used [0:TABLE_ENTRIES-1];
  int                   case_count = 0;
  logic [7:0]           hsiao_column [0:WORD_DATA_BITS-1];

  // request and result queues
  conversion_t send_queue[$];
  conversion_t flight_queue[$];
  bit          offered = 1'b0;
  int          gap_percent = 0;
  longint      accepted_count = 0;
  longint      completed_count = 0;
  longint      first_accept_cycle = -1;
  longint      last_complete_cycle = -1;

  // result side state
  bit           result_open = 1'b0;
  logic [138:0] result_held = '0;
  bit           rsp_hold = 1'b0;
  bit           backpressure = 1'b0;
  int           stall_cycles = 0;
  int           pressure_count = 0;
  bit           pressure_low = 1'b0;
  bit           ready_ever_low = 1'b0;
  int           worst_latency = -1;
  int           worst_recheck_latency = -1;
  int           worst_latency_case = 0;
  int           worst_recheck_case = 0;
  string        worst_latency_file = "";
  string        worst_recheck_file = "";

  // register accesses
  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic        check;
    logic [31:0] expected;
    logic        started;
  } access_t;

  access_t     access_queue[$];
  string       access_label[$];
  longint      accesses_queued = 0;
  longint      accesses_done = 0;
  logic [31:0] access_data = '0;
  event        access_finished;

  // core reset observation
  int     core_reset_edges = 0;
  bit     core_entered = 1'b0;
  longint release_accept_cycle = 0;
  bit     entry_probe = 1'b0;
  bit     previous_req_ready = 1'b0;
  int     svc_reset_edges = 0;
  longint completed_in_svc_reset = 0;

  // ---------------------------------------------------------------------
  // reporting

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR [%0t] %s", $realtime, message);
    end
    if (error_count == ERROR_PRINT_LIMIT + 1) begin
      $display("ERROR further errors are counted but not printed");
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("SUMMARY test %s: %0d conversions accepted, %0d results taken, %0d errors", test_name,
             accepted_count, completed_count, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  task automatic fatal(input string message);
    report_error(message);
    $display("ERROR run stopped");
    finish_run();
  endtask

  task automatic phase(input string name);
    $display("PHASE %s at cycle %0d", name, cycle);
  endtask

  // ---------------------------------------------------------------------
  // SEC-DED code of the table words

  task automatic build_hsiao();
    int column;
    column = 0;
    foreach (hsiao_column[d]) begin
      hsiao_column[d] = '0;
    end
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(value) == weight) begin
          hsiao_column[column] = 8'(value);
          column++;
        end
      end
    end
  endtask

  function automatic logic [7:0] check_bits(input logic [119:0] data);
    logic [7:0] check;
    check = '0;
    for (int d = 0; d < WORD_DATA_BITS; d++) begin
      if (data[d]) begin
        check = check ^ hsiao_column[d];
      end
    end
    return check;
  endfunction

  function automatic logic [127:0] codeword(input logic [119:0] data);
    return {check_bits(data), data};
  endfunction

  // ---------------------------------------------------------------------
  // operand classes

  function automatic bit is_special(input logic [127:0] operand, input logic dir);
    logic [3:0] msd;
    bit         zero;
    if (dir == DIR_BIN_TO_DEC) begin
      if (operand[126:112] == '1) begin
        return 1'b1;
      end
      return operand[126:0] == '0;
    end
    if (operand[126:123] == 4'b1111) begin
      return 1'b1;
    end
    if (operand[126:125] == 2'b11) begin
      msd = {3'b100, operand[122]};
    end else begin
      msd = {1'b0, operand[124:122]};
    end
    zero = (msd == 4'd0);
    for (int declet = 0; declet < 11; declet++) begin
      if (operand[declet*10 +: 10] != 10'd0) begin
        zero = 1'b0;
      end
    end
    return zero;
  endfunction

  function automatic logic [127:0] default_nan(input logic dir);
    return (dir == DIR_BIN_TO_DEC) ? DECIMAL_QNAN : BINARY_QNAN;
  endfunction

  // Apply the table-error rule to a case: a reserved rounding code and the specials come first.
  function automatic conversion_t without_table(input conversion_t item);
    conversion_t changed;
    changed = item;
    if (item.rnd <= 3'd4 && !is_special(item.operand, item.dir)) begin
      changed.result = default_nan(item.dir);
      changed.flags = 4'b0000;
      changed.table_err = 1'b1;
    end
    return changed;
  endfunction

  // ---------------------------------------------------------------------
  // case files

  function automatic conversion_t case_item(input int index);
    conversion_t item;
    logic [CASE_BITS-1:0] line;
    line = case_memory[index];
    item = '0;
    item.dir = line[284];
    item.rnd = line[282:280];
    item.flags = line[279:276];
    item.rechecks = line[273];
    item.uses_table = line[272];
    item.entry = line[271:256];
    item.operand = line[255:128];
    item.result = line[127:0];
    item.table_err = 1'b0;
    item.timed = 1'b1;
    item.number = 32'(index + 1);
    item.tag = 6'($urandom);
    return item;
  endfunction

  task automatic read_cases(input string name, input int limit);
    string path;
    logic [CASE_BITS-1:0] line;
    case_file = name;
    path = {cases_dir, "/", name};
    foreach (case_memory[i]) begin
      case_memory[i] = '1;
    end
    $readmemh(path, case_memory);
    case_count = 0;
    while (case_count < CASE_LIMIT && case_memory[case_count] !== '1) begin
      case_count++;
    end
    if (case_count > limit) begin
      case_count = limit;
    end
    if (case_count == 0) begin
      fatal($sformatf("%s holds no cases", path));
    end
    for (int i = 0; i < case_count; i++) begin
      line = case_memory[i];
      if ($isunknown(line) || line[287:285] != 3'd0 || line[275:274] != 2'd0
          || (line[272] && line[271:256] >= 16'(TABLE_ENTRIES))) begin
        fatal($sformatf("%s case %0d is malformed: %072h", path, i + 1, line));
      end
      if (line[272]) begin
        entry_used[int'(line[271:256])] = 1'b1;
      end
    end
    $display("PHASE read %0d cases from %s", case_count, path);
  endtask

  task automatic read_table();
    string path;
    path = {cases_dir, "/table.hex"};
    foreach (table_lines[w]) begin
      table_lines[w] = '1;
    end
    $readmemh(path, table_lines);
    for (int w = 0; w < TABLE_WORDS; w++) begin
      if ($isunknown(table_lines[w]) || table_lines[w][287:128] != '0) begin
        fatal($sformatf("%s word %0d is missing or malformed", path, w));
      end
      table_image[w] = table_lines[w][127:0];
      if (table_image[w][127:120] != check_bits(table_image[w][119:0])) begin
        report_error($sformatf("%s word %0d has check bits %02h, the code gives %02h", path, w,
                               table_image[w][127:120], check_bits(table_image[w][119:0])));
      end
    end
  endtask

  function automatic int entries_used();
    int count;
    count = 0;
    foreach (entry_used[i]) begin
      if (entry_used[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------
  // clocks and watchdog

  initial begin
    wait (clocks_on);
    forever begin
      /* verilator lint_off ZERODLY */
      #(clk_period / 2.0);
      /* verilator lint_on ZERODLY */
      clk = ~clk;
    end
  end

  initial begin
    wait (clocks_on);
    #0.37;
    forever begin
      /* verilator lint_off ZERODLY */
      #(svc_period / 2.0);
      /* verilator lint_on ZERODLY */
      svc_clk = ~svc_clk;
    end
  end

  // End a run that outlives its limit, or that sees no handshake on any port for STALL_NS.
  task automatic start_watchdog(input real limit_ns);
    fork
      begin
        /* verilator lint_off ZERODLY */
        #(limit_ns);
        /* verilator lint_on ZERODLY */
        $display("ERROR watchdog: test %s still running after %0.0f ns", test_name, limit_ns);
        error_count++;
        finish_run();
      end
      begin
        longint seen;
        forever begin
          seen = progress_events;
          #(STALL_NS);
          if (progress_events == seen) begin
            $display("ERROR watchdog: no handshake on any port for %0d ns", STALL_NS);
            error_count++;
            finish_run();
          end
        end
      end
    join_none
  endtask

  // ---------------------------------------------------------------------
  // core-side monitor and drivers

  function automatic logic [138:0] result_payload();
    return {rsp_result, rsp_flags, rsp_table_err, rsp_tag};
  endfunction

  task automatic check_result(input conversion_t item);
    string source;
    string seen;
    string wanted;
    if (rsp_result !== item.result || rsp_flags !== item.flags || rsp_table_err !== item.table_err
        || rsp_tag !== item.tag) begin
      source = (item.number == 0) ? "bench-made case" : $sformatf("%s case %0d", case_file, item.number);
      seen = $sformatf("result %032h flags %04b table_err %0d tag %02h", rsp_result, rsp_flags, rsp_table_err,
                       rsp_tag);
      wanted = $sformatf("expected %032h flags %04b table_err %0d tag %02h", item.result, item.flags,
                         item.table_err, item.tag);
      report_error($sformatf("%s dir %0d rnd %0d operand %032h: %s, %s", source, item.dir, item.rnd, item.operand,
                             seen, wanted));
    end
  endtask

  // Count from the edge that takes the request to the edge that raises rsp_valid, which is the edge
  // before the one that first samples it high.
  task automatic record_latency(input conversion_t item);
    int latency;
    latency = int'(cycle - item.accepted) - 1;
    if (!item.timed) begin
      return;
    end
    if (item.rechecks) begin
      if (latency > worst_recheck_latency) begin
        worst_recheck_latency = latency;
        worst_recheck_case = int'(item.number);
        worst_recheck_file = case_file;
      end
    end else if (latency > worst_latency) begin
      worst_latency = latency;
      worst_latency_case = int'(item.number);
      worst_latency_file = case_file;
    end
  endtask

  // A waiting result that drops marks the entry into reset, and req_ready must be low in that cycle.
  // With entry_probe set the bench offers nothing, so req_ready may not fall before rsp_valid either.
  task automatic observe_core_reset();
    core_reset_edges++;
    if (!core_entered) begin
      if (result_open && rsp_valid === 1'b0) begin
        if (req_ready !== 1'b0) begin
          report_error("rsp_valid fell on entering reset while req_ready stayed high");
        end
        core_entered = 1'b1;
        result_open = 1'b0;
        $display("PHASE waiting result dropped %0d cycles after rst_n fell", core_reset_edges);
      end else if (entry_probe && result_open && req_ready === 1'b0 && previous_req_ready) begin
        report_error("req_ready fell on entering reset while rsp_valid stayed high");
        core_entered = 1'b1;
        result_open = 1'b0;
      end else if (core_reset_edges >= RESET_ENTRY_LIMIT) begin
        if (rsp_valid !== 1'b0 || req_ready !== 1'b0) begin
          report_error($sformatf("req_ready %0b rsp_valid %0b still high %0d cycles after rst_n fell",
                                 req_ready, rsp_valid, core_reset_edges));
        end
        core_entered = 1'b1;
        result_open = 1'b0;
      end
    end else if (rsp_valid !== 1'b0 || req_ready !== 1'b0) begin
      report_error($sformatf("req_ready %0b rsp_valid %0b during core reset", req_ready, rsp_valid));
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;

    // take a request
    if (checks_on && req_valid && req_ready === 1'b1 && offered) begin
      conversion_t item;
      item = send_queue.pop_front();
      item.accepted = 64'(cycle);
      flight_queue.push_back(item);
      offered = 1'b0;
      accepted_count++;
      progress_events++;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      if (release_accept_cycle < 0) begin
        release_accept_cycle = cycle;
      end
    end

    // follow the core reset
    if (checks_on && rst_n === 1'b0) begin
      observe_core_reset();
    end else begin
      core_reset_edges = 0;
      core_entered = 1'b0;
    end

    // check a result
    if (checks_on && !(rst_n === 1'b0 && core_entered)) begin
      if (rsp_valid === 1'b1) begin
        if (!result_open) begin
          result_open = 1'b1;
          result_held = result_payload();
          if (flight_queue.size() == 0) begin
            report_error($sformatf("result %032h tag %02h without a request", rsp_result, rsp_tag));
          end else begin
            check_result(flight_queue[0]);
            record_latency(flight_queue[0]);
          end
        end else if (result_payload() !== result_held) begin
          report_error($sformatf("result changed from %035h to %035h while rsp_ready was low",
                                 result_held, result_payload()));
          result_held = result_payload();
        end
        if (rsp_ready) begin
          result_open = 1'b0;
          if (flight_queue.size() > 0) begin
            void'(flight_queue.pop_front());
          end
          completed_count++;
          progress_events++;
          last_complete_cycle = cycle;
          if (svc_rst_n === 1'b0) begin
            completed_in_svc_reset++;
          end
        end
      end else if (rsp_valid === 1'b0) begin
        if (result_open) begin
          report_error("rsp_valid fell before the result was taken");
        end
        result_open = 1'b0;
      end else begin
        report_error("rsp_valid is unknown");
      end
      if ($isunknown(req_ready)) begin
        report_error("req_ready is unknown");
      end
    end

    previous_req_ready = (req_ready === 1'b1);

    // drive rsp_ready
    if (stall_cycles > 0) begin
      rsp_ready <= 1'b0;
      stall_cycles--;
    end else if (rsp_hold) begin
      rsp_ready <= 1'b0;
    end else if (backpressure) begin
      if (pressure_count == 0) begin
        pressure_low = ($urandom_range(99) < 40);
        pressure_count = pressure_low ? $urandom_range(24, 1) : $urandom_range(16, 1);
      end
      pressure_count--;
      rsp_ready <= !pressure_low;
    end else begin
      rsp_ready <= 1'b1;
    end
    if (checks_on && (stall_cycles > 0 || rsp_hold || (backpressure && pressure_low))) begin
      ready_ever_low = 1'b1;
    end

    // drive the next request, or junk while idle
    if (!offered) begin
      if (checks_on && send_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        req_valid <= 1'b1;
        req_operand <= send_queue[0].operand;
        req_dir <= send_queue[0].dir;
        req_rnd <= send_queue[0].rnd;
        req_tag <= send_queue[0].tag;
        offered = 1'b1;
      end else begin
        req_valid <= 1'b0;
        req_operand <= {$urandom, $urandom, $urandom, $urandom};
        req_dir <= 1'($urandom);
        req_rnd <= 3'($urandom);
        req_tag <= 6'($urandom);
      end
    end
  end

  // service-side monitor
  always @(posedge svc_clk) begin
    if (checks_on && svc_rst_n === 1'b0) begin
      svc_reset_edges++;
      if (svc_reset_edges >= RESET_ENTRY_LIMIT && reg_ack !== 1'b0) begin
        report_error($sformatf("reg_ack is %b %0d cycles into the service reset", reg_ack, svc_reset_edges));
      end
    end else begin
      svc_reset_edges = 0;
      if (checks_on && $isunknown(reg_ack)) begin
        report_error("reg_ack is unknown");
      end
    end
  end

  // ---------------------------------------------------------------------
  // conversions

  task automatic send(input conversion_t item);
    send_queue.push_back(item);
  endtask

  task automatic wait_idle(input string what);
    int     quiet;
    longint progress;
    quiet = 0;
    progress = accepted_count + completed_count;
    while (send_queue.size() > 0 || flight_queue.size() > 0 || result_open) begin
      @(posedge clk);
      if (accepted_count + completed_count != progress) begin
        progress = accepted_count + completed_count;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > IDLE_TIMEOUT) begin
        fatal($sformatf("%s: no progress for %0d cycles with %0d waiting and %0d in flight", what,
                        IDLE_TIMEOUT, send_queue.size(), flight_queue.size()));
      end
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_result(input string what);
    int waited;
    waited = 0;
    while (!result_open && waited < IDLE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (!result_open) begin
      fatal($sformatf("%s: no result within %0d cycles", what, IDLE_TIMEOUT));
    end
  endtask

  // Send every case of the file: mode 0 as written, 1 with TABLE_VALID at 0.
  task automatic send_cases(input int mode);
    conversion_t item;
    for (int i = 0; i < case_count; i++) begin
      item = case_item(i);
      if (mode == 1) begin
        item = without_table(item);
      end
      send(item);
    end
  endtask

  task automatic run_cases(input string what, input int mode);
    phase($sformatf("%s: %0d cases of %s", what, case_count, case_file));
    send_cases(mode);
    wait_idle(what);
  endtask

  // bench-made operands
  localparam logic [127:0] BINARY_ONE = 128'h3FFF0000_00000000_00000000_00000000;
  localparam logic [127:0] BINARY_INF = 128'h7FFF0000_00000000_00000000_00000000;
  localparam logic [127:0] BINARY_MAX = 128'h7FFEFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF;
  localparam logic [127:0] BINARY_SNAN = 128'h7FFF0000_00000000_00000000_00000001;
  localparam logic [127:0] BINARY_TINY = 128'h00000000_00000000_00000000_00000001;
  localparam logic [127:0] DECIMAL_ONE = 128'h22080000_00000000_00000000_00000001;
  localparam logic [127:0] DECIMAL_ZERO = 128'h22080000_00000000_00000000_00000000;
  localparam logic [127:0] DECIMAL_INF = 128'h78000000_00000000_00000000_00000000;
  localparam logic [127:0] DECIMAL_SNAN = 128'h7E000000_00000000_00000000_00000000;
  localparam logic [127:0] DECIMAL_HUGE = 128'h43FFC000_00000000_00000000_00000001;
  localparam logic [127:0] DECIMAL_TINY = 128'h00000000_00000000_00000000_00000001;
  localparam logic [127:0] SIGN = {1'b1, 127'b0};
  localparam int ENTRY_BINARY_ONE = 315;
  localparam int ENTRY_DECIMAL_ONE = 310;
  localparam int WORD_BINARY_ONE = 2 * ENTRY_BINARY_ONE;
  localparam int WORD_DECIMAL_ONE = 2 * ENTRY_DECIMAL_ONE;

  // Loop bounds held in variables keep Verilator from unrolling the loops that send bench-made cases.
  int bench_operand_count = 18;
  int rounding_code_count = 8;
  int staging_registers = 4;

  function automatic logic [128:0] bench_operand(input int index);
    case (index)
      0: return {DIR_BIN_TO_DEC, BINARY_ONE};
      1: return {DIR_BIN_TO_DEC, BINARY_ONE | SIGN};
      2: return {DIR_DEC_TO_BIN, DECIMAL_ONE};
      3: return {DIR_DEC_TO_BIN, DECIMAL_ONE | SIGN};
      4: return {DIR_DEC_TO_BIN, DECIMAL_HUGE};
      5: return {DIR_DEC_TO_BIN, DECIMAL_HUGE | SIGN};
      6: return {DIR_DEC_TO_BIN, DECIMAL_TINY};
      7: return {DIR_DEC_TO_BIN, DECIMAL_TINY | SIGN};
      8: return {DIR_BIN_TO_DEC, BINARY_TINY | SIGN};
      9: return {DIR_BIN_TO_DEC, 128'b0};
      10: return {DIR_BIN_TO_DEC, SIGN};
      11: return {DIR_BIN_TO_DEC, BINARY_INF | SIGN};
      12: return {DIR_BIN_TO_DEC, BINARY_QNAN};
      13: return {DIR_BIN_TO_DEC, BINARY_SNAN};
      14: return {DIR_DEC_TO_BIN, DECIMAL_ZERO | SIGN};
      15: return {DIR_DEC_TO_BIN, DECIMAL_INF};
      16: return {DIR_DEC_TO_BIN, DECIMAL_QNAN};
      default: return {DIR_DEC_TO_BIN, DECIMAL_SNAN | SIGN};
    endcase
  endfunction

  function automatic logic [127:0] overflow_result(input logic negative, input logic [2:0] rnd);
    bit to_max;
    to_max = (rnd == RND_TOWARD_ZERO) || (rnd == RND_UP && negative) || (rnd == RND_DOWN && !negative);
    return (to_max ? BINARY_MAX : BINARY_INF) | (negative ? SIGN : '0);
  endfunction

  function automatic logic [127:0] underflow_result(input logic negative, input logic [2:0] rnd);
    bit to_tiny;
    to_tiny = (rnd == RND_UP && !negative) || (rnd == RND_DOWN && negative);
    return (to_tiny ? BINARY_TINY : '0) | (negative ? SIGN : '0);
  endfunction

  // Give the expected outcome of a bench-made operand by the order of rules; known is 0 where the
  // bench cannot tell the correctly rounded result.
  function automatic conversion_t bench_item(input logic [128:0] source, input logic [2:0] rnd, input bit table_valid,
                                             output bit known);
    conversion_t item;
    logic [127:0] operand;
    logic [127:0] magnitude;
    logic         negative;
    item = '0;
    operand = source[127:0];
    magnitude = {1'b0, operand[126:0]};
    negative = operand[127];
    item.operand = operand;
    item.dir = source[128];
    item.rnd = rnd;
    item.tag = 6'($urandom);
    known = 1'b1;
    if (rnd > 3'd4) begin
      item.result = default_nan(item.dir);
      item.flags = FLAGS_INVALID;
    end else if (item.dir == DIR_BIN_TO_DEC && operand[126:112] == '1) begin
      item.result = (operand[111:0] == '0) ? (DECIMAL_INF | (negative ? SIGN : '0)) : DECIMAL_QNAN;
      item.flags = (operand[111:0] != '0 && !operand[111]) ? FLAGS_INVALID : 4'b0000;
    end else if (item.dir == DIR_DEC_TO_BIN && operand[126:122] == 5'b11110) begin
      item.result = BINARY_INF | (negative ? SIGN : '0);
    end else if (item.dir == DIR_DEC_TO_BIN && operand[126:122] == 5'b11111) begin
      item.result = BINARY_QNAN;
      item.flags = operand[121] ? FLAGS_INVALID : 4'b0000;
    end else if (is_special(operand, item.dir)) begin
      item.result = (item.dir == DIR_BIN_TO_DEC) ? (DECIMAL_ZERO | (negative ? SIGN : '0)) : (negative ? SIGN : '0);
    end else if (!table_valid) begin
      item.result = default_nan(item.dir);
      item.table_err = 1'b1;
    end else if (item.dir == DIR_BIN_TO_DEC && magnitude == BINARY_ONE) begin
      item.result = DECIMAL_ONE | (negative ? SIGN : '0);
    end else if (item.dir == DIR_DEC_TO_BIN && magnitude == DECIMAL_ONE) begin
      item.result = BINARY_ONE | (negative ? SIGN : '0);
    end else if (item.dir == DIR_DEC_TO_BIN && magnitude == DECIMAL_HUGE) begin
      item.result = overflow_result(negative, rnd);
      item.flags = FLAGS_OVERFLOW;
    end else if (item.dir == DIR_DEC_TO_BIN && magnitude == DECIMAL_TINY) begin
      item.result = underflow_result(negative, rnd);
      item.flags = FLAGS_UNDERFLOW;
    end else begin
      known = 1'b0;
    end
    return item;
  endfunction

  // Send the bench's own cases; with the table valid they need entries 315 and 310 (binary 1.0, decimal 1).
  task automatic send_bench_cases(input bit table_valid);
    conversion_t item;
    bit          known;
    for (int index = 0; index < bench_operand_count; index++) begin
      for (int rnd = 0; rnd < rounding_code_count; rnd++) begin
        item = bench_item(bench_operand(index), 3'(rnd), table_valid, known);
        if (known) begin
          send(item);
        end
      end
    end
  endtask

  task automatic run_bench_cases(input bit table_valid);
    phase($sformatf("bench-made cases with TABLE_VALID %0d", table_valid));
    send_bench_cases(table_valid);
    wait_idle("bench-made cases");
  endtask

  // ---------------------------------------------------------------------
  // register port

  function automatic string access_name(input logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string access_verb(input logic write);
    if (write) begin
      return "write returned";
    end
    return "read";
  endfunction

  // One process performs every access in order, so the four-phase sequence is not repeated at each call.
  initial begin
    access_t access;
    string   label;
    int      waited;
    forever begin
      @(posedge svc_clk);
      if (access_queue.size() > 0) begin
        access = access_queue.pop_front();
        label = access_label.pop_front();

        // raise reg_req unless the test already did
        if (!access.started) begin
          reg_we <= access.write;
          reg_addr <= access.address;
          reg_wdata <= access.data;
          reg_req <= 1'b1;
        end

        // wait for reg_ack and take the read data
        waited = 0;
        do begin
          @(posedge svc_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
        if (reg_ack !== 1'b1) begin
          fatal($sformatf("no reg_ack for %s of 0x%04h within %0d svc_clk cycles", access.write ? "write" : "read",
                          access.address, REG_TIMEOUT));
        end
        access_data = reg_rdata;
        if (access.check && reg_rdata !== access.expected) begin
          report_error($sformatf("%s: %s 0x%08h at 0x%04h, expected 0x%08h", label,
                                 access_verb(access.write), reg_rdata, access.address, access.expected));
        end

        // drop reg_req, wait for reg_ack to fall, then put junk on the idle port
        reg_req <= 1'b0;
        waited = 0;
        do begin
          @(posedge svc_clk);
          waited++;
        end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
        if (reg_ack !== 1'b0) begin
          fatal($sformatf("reg_ack stayed high after reg_req fell at 0x%04h", access.address));
        end
        reg_we <= 1'($urandom);
        reg_addr <= 16'($urandom);
        reg_wdata <= $urandom;
        accesses_done++;
        progress_events++;
        -> access_finished;
      end
    end
  end

  task automatic queue_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic check, input logic [31:0] expected, input string label,
                              input logic started);
    access_t access;
    access.write = write;
    access.address = address;
    access.data = data;
    access.check = check;
    access.expected = expected;
    access.started = started;
    access_queue.push_back(access);
    access_label.push_back(label);
    accesses_queued++;
  endtask

  task automatic reg_start(input logic write, input logic [15:0] address, input logic [31:0] data);
    queue_access(write, address, data, 1'b0, '0, "", 1'b0);
  endtask

  task automatic reg_finish(output logic [31:0] data);
    while (accesses_done < accesses_queued) begin
      @(access_finished);
    end
    data = access_data;
  endtask

  // Pulse svc_rst_n and raise reg_req in the same edge that releases it, then let the port process finish.
  task automatic access_after_svc_reset(input logic write, input logic [15:0] address, input logic [31:0] data,
                                        output logic [31:0] read_data);
    @(posedge svc_clk);
    svc_rst_n <= 1'b0;
    repeat (5) @(posedge svc_clk);
    svc_rst_n <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    queue_access(write, address, data, 1'b0, '0, "", 1'b1);
    reg_finish(read_data);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_start(1'b1, address, data);
    reg_finish(ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_start(1'b0, address, $urandom);
    reg_finish(data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] ignored;
    queue_access(1'b0, address, $urandom, 1'b1, expected, what, 1'b0);
    reg_finish(ignored);
  endtask

  // Write and compare what reg_rdata returns with reg_ack.
  task automatic reg_write_expect(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected,
                                  input string what);
    logic [31:0] ignored;
    queue_access(1'b1, address, data, 1'b1, expected, what, 1'b0);
    reg_finish(ignored);
  endtask

  // Clear ERRORS with a write of random data and take the value that it cleared.
  task automatic clear_errors(output logic [31:0] cleared);
    reg_start(1'b1, ADDR_ERRORS, $urandom);
    reg_finish(cleared);
  endtask

  // Poll STATUS until no core-domain access is in flight, then compare it.
  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls++;
    end while (data[1] !== 1'b0 && polls < 20);
    if (data !== expected) begin
      report_error($sformatf("%s: STATUS 0x%08h after %0d reads, expected 0x%08h", what, data, polls, expected));
    end
  endtask

  function automatic logic [31:0] command(input int word, input logic [1:0] code);
    return {5'b0, 11'(word), 14'b0, code};
  endfunction

  function automatic logic [31:0] errors_value(input int corrected, input int uncorrectable, input int last);
    return {5'b0, 11'(last), 8'(uncorrectable), 8'(corrected)};
  endfunction

  task automatic stage(input logic [127:0] value);
    for (int r = 0; r < staging_registers; r++) begin
      reg_write(ADDR_DATA0 + 16'(4 * r), value[32 * r +: 32]);
    end
  endtask

  task automatic expect_staging(input logic [127:0] value, input string what);
    for (int r = 0; r < staging_registers; r++) begin
      reg_expect(ADDR_DATA0 + 16'(4 * r), value[32 * r +: 32], $sformatf("%s DATA%0d", what, r));
    end
  endtask

  // Compare the staging word with a CMD 3 that may or may not have completed before a reset.
  // With the access acknowledged before the reset, only the word read is allowed.
  task automatic expect_staging_either(input logic [127:0] kept, input logic [127:0] read_word, input bit acknowledged,
                                       input string what);
    logic [127:0] value;
    logic [31:0]  data;
    for (int r = 0; r < staging_registers; r++) begin
      reg_read(ADDR_DATA0 + 16'(4 * r), data);
      value[32 * r +: 32] = data;
    end
    if (value !== read_word && (acknowledged || value !== kept)) begin
      report_error($sformatf("%s: %032h, expected %032h%s", what, value, read_word,
                             acknowledged ? "" : $sformatf(" or %032h", kept)));
    end
  endtask

  task automatic write_word(input int word, input logic [127:0] value, input logic [1:0] code);
    stage(value);
    reg_write(ADDR_CMD, command(word, code));
  endtask

  // Read a word back with CMD 3 and compare it with its code word.
  task automatic expect_word(input int word, input logic [127:0] value, input string what);
    reg_write(ADDR_CMD, command(word, CMD_READ_RAW));
    expect_staging(value, $sformatf("%s word %0d", what, word));
  endtask

  task automatic load_entries(input bit alternate);
    int words;
    words = 0;
    phase($sformatf("load %0d table entries", entries_used()));
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (entry_used[i]) begin
        logic [1:0] code;
        code = (alternate && i[0]) ? CMD_WRITE_RAW : CMD_WRITE_ENCODED;
        write_word(2 * i, table_image[2 * i], code);
        write_word(2 * i + 1, table_image[2 * i + 1], code);
        words += 2;
      end
    end
    phase($sformatf("loaded %0d words", words));
  endtask

  task automatic set_table_valid(input bit valid);
    reg_write(ADDR_CTRL, {31'b0, valid});
    reg_expect(ADDR_CTRL, {31'b0, valid}, "CTRL after write");
  endtask

  // Store both words of an entry, each clean (0), with a single error (1) or with a double error (2).
  task automatic store_entry(input int entry, input int low_errors, input int high_errors);
    logic [127:0] value;
    int           errors;
    for (int half = 0; half < 2; half++) begin
      errors = (half == 0) ? low_errors : high_errors;
      value = table_image[2 * entry + half];
      if (errors > 0) begin
        value = value ^ (128'b1 << (23 + 41 * half));
      end
      if (errors > 1) begin
        value = value ^ (128'b1 << (99 - 29 * half));
      end
      write_word(2 * entry + half, value, (errors == 0) ? CMD_WRITE_ENCODED : CMD_WRITE_RAW);
    end
  endtask

  // Binary 1.0 reads entry 315 and decimal 1 reads entry 310, either sign; table_error gives rule e.
  function automatic conversion_t one_conversion(input bit decimal, input bit table_error);
    conversion_t item;
    bit          known;
    item = bench_item(bench_operand((decimal ? 2 : 0) + $urandom_range(1)), 3'($urandom_range(4)), 1'b1, known);
    return table_error ? without_table(item) : item;
  endfunction

  function automatic bit error_word(input int word);
    return word inside {WORD_BINARY_ONE, WORD_BINARY_ONE + 1, WORD_DECIMAL_ONE, WORD_DECIMAL_ONE + 1};
  endfunction

  // ---------------------------------------------------------------------
  // resets

  task automatic reset_both();
    rst_n = 1'b0;
    svc_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (8) @(posedge svc_clk);
        svc_rst_n <= 1'b1;
      end
    join
    repeat (4) @(posedge svc_clk);
    @(posedge clk);
    checks_on = 1'b1;
  endtask

  task automatic flush_core();
    conversion_t item;
    flight_queue.delete();
    result_open = 1'b0;
    for (int i = 0; i < send_queue.size(); i++) begin
      item = without_table(send_queue[i]);
      send_queue[i] = item;
    end
  endtask

  // ---------------------------------------------------------------------
  // latency figures

  task automatic print_latency();
    if (ready_ever_low) begin
      $display("PHASE no latency figure: rsp_ready was held low in this run");
      return;
    end
    if (worst_latency >= 0) begin
      $display("PHASE worst latency %0d cycles at %s case %0d", worst_latency, worst_latency_file, worst_latency_case);
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    if (worst_recheck_latency >= 0) begin
      $display("PHASE worst rechecked latency %0d cycles at %s case %0d", worst_recheck_latency, worst_recheck_file,
               worst_recheck_case);
      $display("FIGURE recheck_latency_cycles %0d", worst_recheck_latency);
    end
  endtask

  // ---------------------------------------------------------------------
  // runs

  task automatic test_file(input string name, input bit with_table_off);
    read_cases(name, CASE_LIMIT);
    reset_both();
    if (with_table_off) begin
      run_bench_cases(1'b0);
      run_cases("TABLE_VALID 0", 1);
      entry_used[ENTRY_BINARY_ONE] = 1'b1;
      entry_used[ENTRY_DECIMAL_ONE] = 1'b1;
    end
    load_entries(1'b0);
    set_table_valid(1'b1);
    if (with_table_off) begin
      run_bench_cases(1'b1);
    end
    gap_percent = 10;
    run_cases("TABLE_VALID 1", 0);
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after the cases");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after the cases");
    print_latency();
  endtask

  // Random operands of each direction, each file with its own entries.
  task automatic test_random();
    read_cases("random_b2d.hex", CASE_LIMIT);
    reset_both();
    load_entries(1'b0);
    set_table_valid(1'b1);
    gap_percent = 10;
    run_cases("binary to decimal", 0);
    foreach (entry_used[i]) begin
      entry_used[i] = 1'b0;
    end
    read_cases("random_d2b.hex", CASE_LIMIT);
    load_entries(1'b0);
    run_cases("decimal to binary", 0);
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after the cases");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after the cases");
    print_latency();
  endtask

  task automatic test_full_table();
    read_cases("full_table.hex", CASE_LIMIT);
    foreach (entry_used[i]) begin
      entry_used[i] = 1'b1;
    end
    reset_both();
    load_entries(1'b1);
    set_table_valid(1'b1);
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after loading");
    run_cases("full table", 0);
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after the cases");
    print_latency();
  endtask

  task automatic test_workload();
    longint cycles;
    real    per_conversion;
    real    rate;
    read_cases("workload.hex", CASE_LIMIT);
    reset_both();
    load_entries(1'b0);
    set_table_valid(1'b1);
    gap_percent = 0;
    repeat (4) @(posedge clk);
    first_accept_cycle = -1;
    phase($sformatf("sustained workload: %0d cases back to back", case_count));
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    send_cases(0);
    wait_idle("workload");
    cycles = last_complete_cycle - first_accept_cycle + 1;
    per_conversion = real'(cycles) / real'(case_count);
    rate = 1000.0 / (per_conversion * clk_period);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE cycles_per_conversion %0.2f", per_conversion);
    $display("FIGURE conversions_per_us %0.2f", rate);
    print_latency();
  endtask

  task automatic test_backpressure();
    read_cases("directed.hex", 400);
    reset_both();
    load_entries(1'b0);
    set_table_valid(1'b1);
    gap_percent = 20;
    backpressure = 1'b1;
    phase("random rsp_ready stretches");
    send_cases(0);

    // hold one waiting result for 100 cycles
    rsp_hold = 1'b1;
    wait_result("backpressure");
    phase("rsp_ready held low for 100 cycles");
    repeat (100) @(posedge clk);
    rsp_hold = 1'b0;
    wait_idle("backpressure");
    backpressure = 1'b0;
    phase("rsp_ready high again");
    for (int i = 0; i < 40 && i < case_count; i++) begin
      send(case_item(i));
    end
    wait_idle("after backpressure");
    print_latency();
  endtask

  // Convert the ecc cases in groups by entry, then all in file order, and check ERRORS after each group.
  task automatic ecc_groups(input int chosen [3], input int bad_word [3], input bit uncorrectable [3],
                            inout int corrected_count, inout int uncorrectable_count, inout int last_word);
    conversion_t item;
    for (int group = 0; group <= 4; group++) begin
      int sent;
      sent = 0;
      for (int i = 0; i < case_count; i++) begin
        int hit;
        item = case_item(i);
        hit = -1;
        for (int c = 0; c < 3; c++) begin
          if (item.uses_table && int'(item.entry) == chosen[c]) begin
            hit = c;
          end
        end
        if ((group < 3 && hit != group) || (group == 3 && hit >= 0)) begin
          continue;
        end
        if (hit >= 0 && bad_word[hit] >= 0) begin
          last_word = bad_word[hit];
          if (uncorrectable[hit]) begin
            item.result = default_nan(item.dir);
            item.flags = 4'b0000;
            item.table_err = 1'b1;
            uncorrectable_count++;
          end else begin
            corrected_count++;
          end
        end
        send(item);
        sent++;
      end
      phase($sformatf("ecc group %0d: %0d cases", group, sent));
      wait_idle("ecc cases");
      reg_expect(ADDR_ERRORS, errors_value((corrected_count > 255) ? 255 : corrected_count,
                                           (uncorrectable_count > 255) ? 255 : uncorrectable_count, last_word),
                 $sformatf("ERRORS after ecc group %0d", group));
    end
  endtask

  // Decimal operand 1E+q, or 10^33 E+q with the leading digit in the combination field
  function automatic logic [127:0] power_operand(input logic negative, input logic long_coefficient, input int q);
    logic [13:0] biased;
    biased = 14'(q + 6176);
    return {negative, biased[13:12], 2'b00, long_coefficient, biased[11:0], 109'b0, ~long_coefficient};
  endfunction

  // Store double errors in entries 0 and 619, which the thresholds' neighbours read. Operands that the
  // estimator decides must still give the overflow or underflow result and leave ERRORS alone.
  task automatic ecc_thresholds(input int corrected_count, input int uncorrectable_count, input int last_word);
    int           bad [4];
    int           exponent [12];
    logic [127:0] stored;
    logic [31:0]  errors;
    conversion_t  item;
    int           sent;
    bad = '{0, 1, 1238, 1239};
    exponent = '{4933, 4900, 6111, 6078, -4967, -5000, -6176, -6176, 4932, 4899, -4966, -4999};
    phase("ecc thresholds: double errors in words 0, 1, 1238 and 1239");
    for (int n = 0; n < 4; n++) begin
      stored = table_image[bad[n]] ^ (128'b1 << (7 + 31 * n)) ^ (128'b1 << (60 + 13 * n));
      write_word(bad[n], stored, CMD_WRITE_RAW);
      expect_word(bad[n], stored, "threshold raw");
    end

    // decided by the estimator, in every direction and sign
    sent = 0;
    for (int n = 0; n < 8; n++) begin
      for (int rnd = 0; rnd < 10; rnd++) begin
        item = '0;
        item.dir = DIR_DEC_TO_BIN;
        item.rnd = 3'(rnd % 5);
        item.operand = power_operand(1'(rnd / 5), 1'(n % 2), exponent[n]);
        item.tag = 6'($urandom);
        item.timed = 1'b1;
        if (n < 4) begin
          item.result = overflow_result(item.operand[127], item.rnd);
          item.flags = FLAGS_OVERFLOW;
        end else begin
          item.result = underflow_result(item.operand[127], item.rnd);
          item.flags = FLAGS_UNDERFLOW;
        end
        send(item);
        sent++;
      end
    end
    phase($sformatf("ecc thresholds: %0d operands at adjusted exponents 4933 and above, -4967 and below", sent));
    wait_idle("threshold operands");
    reg_expect(ADDR_ERRORS, errors_value((corrected_count > 255) ? 255 : corrected_count,
                                         (uncorrectable_count > 255) ? 255 : uncorrectable_count, last_word),
               "ERRORS after operands decided by the estimator");

    // adjusted exponents 4932 and -4966 read entries 619 and 0
    sent = 0;
    for (int n = 8; n < 12; n++) begin
      for (int rnd = 0; rnd < 5; rnd++) begin
        item = '0;
        item.dir = DIR_DEC_TO_BIN;
        item.rnd = 3'(rnd);
        item.operand = power_operand(1'(rnd % 2), 1'(n % 2), exponent[n]);
        item.tag = 6'($urandom);
        item.timed = 1'b1;
        item.result = BINARY_QNAN;
        item.table_err = 1'b1;
        send(item);
        sent++;
      end
    end
    phase($sformatf("ecc thresholds: %0d operands at adjusted exponents 4932 and -4966", sent));
    wait_idle("operands next to the thresholds");
    reg_read(ADDR_ERRORS, errors);
    if (errors[7:0] != 8'((corrected_count > 255) ? 255 : corrected_count)
        || int'(errors[15:8]) < ((uncorrectable_count + sent > 255) ? 255 : uncorrectable_count + sent)
        || int'(errors[15:8]) > ((uncorrectable_count + 2 * sent > 255) ? 255 : uncorrectable_count + 2 * sent)
        || !(int'(errors[26:16]) inside {0, 1, 1238, 1239})) begin
      report_error($sformatf("ERRORS 0x%08h after %0d reads of uncorrectable entries, from %0d corrected and %0d uncorrectable",
                             errors, sent, corrected_count, uncorrectable_count));
    end
  endtask

  // Round 1 stores a flipped data bit, a flipped check bit and a double error in a high word; round 2
  // writes those words clean again and a double error into the low word of the third entry.
  task automatic test_ecc();
    int           chosen [3];
    int           found;
    int           bad_word [3];
    bit           uncorrectable [3];
    logic [127:0] stored [3];
    int           corrected_count;
    int           uncorrectable_count;
    int           last_word;
    int           bit_a;
    int           bit_b;
    conversion_t  item;

    read_cases("ecc.hex", CASE_LIMIT);
    chosen = '{-1, -1, -1};
    found = 0;
    for (int i = 0; i < case_count && found < 3; i++) begin
      item = case_item(i);
      if (item.uses_table) begin
        bit seen;
        seen = 1'b0;
        for (int c = 0; c < found; c++) begin
          if (chosen[c] == int'(item.entry)) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          chosen[found] = int'(item.entry);
          found++;
        end
      end
    end
    if (found < 3) begin
      fatal($sformatf("ecc.hex uses %0d entries; three are needed", found));
    end
    bit_a = $urandom_range(119);
    bit_b = (bit_a + 1 + $urandom_range(117)) % 120;
    reset_both();
    load_entries(1'b0);
    corrected_count = 0;
    uncorrectable_count = 0;
    last_word = 0;

    for (int round = 1; round <= 2; round++) begin
      // choose the stored words of this round
      if (round == 1) begin
        bad_word = '{2 * chosen[0], 2 * chosen[1] + 1, 2 * chosen[2]};
        stored[0] = table_image[bad_word[0]] ^ (128'b1 << bit_a);
        stored[1] = table_image[bad_word[1]] ^ (128'b1 << (120 + $urandom_range(7)));
        stored[2] = table_image[bad_word[2]] ^ (128'b1 << bit_a) ^ (128'b1 << bit_b);
        uncorrectable = '{1'b0, 1'b0, 1'b1};
      end else begin
        for (int c = 0; c < 3; c++) begin
          write_word(bad_word[c], table_image[bad_word[c]], CMD_WRITE_ENCODED);
          expect_word(bad_word[c], table_image[bad_word[c]], "rewritten");
        end
        bad_word = '{-1, -1, 2 * chosen[2] + 1};
        stored[2] = table_image[bad_word[2]] ^ (128'b1 << bit_b) ^ (128'b1 << (120 + $urandom_range(7)));
        uncorrectable = '{1'b0, 1'b0, 1'b1};
      end

      // write them with CMD 2 and read them back with CMD 3
      phase($sformatf("ecc round %0d: write and read back", round));
      for (int c = 0; c < 3; c++) begin
        if (bad_word[c] >= 0) begin
          $display("PHASE entry %0d word %0d stored as %032h (%s)", chosen[c], bad_word[c], stored[c],
                   uncorrectable[c] ? "double error" : "single error");
          write_word(bad_word[c], stored[c], CMD_WRITE_RAW);
          expect_word(bad_word[c], stored[c], "raw");
          expect_word(bad_word[c] ^ 1, table_image[bad_word[c] ^ 1], "partner");
        end
      end
      reg_expect(ADDR_ERRORS, errors_value((corrected_count > 255) ? 255 : corrected_count,
                                           (uncorrectable_count > 255) ? 255 : uncorrectable_count, last_word),
                 "ERRORS after CMD 2 and CMD 3");
      if (round == 1) begin
        set_table_valid(1'b1);
      end
      ecc_groups(chosen, bad_word, uncorrectable, corrected_count, uncorrectable_count, last_word);
    end
    ecc_thresholds(corrected_count, uncorrectable_count, last_word);
    print_latency();
  endtask

  task automatic test_regmap();
    logic [31:0]  data;
    logic [127:0] words [10];
    int           indices [10];
    logic [127:0] other;
    logic [15:0]  unmapped [8];

    reset_both();

    // values after reset
    phase("registers after reset");
    reg_expect(ADDR_ID, {16'b0, 8'(SLICE_BITS), 8'(REVISION)}, "ID");
    expect_status(32'h0, "after reset");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after reset");

    // read-only registers ignore writes, which return 0
    phase("read-only registers");
    reg_write_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h0, "ID write");
    reg_write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS write");
    reg_expect(ADDR_ID, {16'b0, 8'(SLICE_BITS), 8'(REVISION)}, "ID after write");
    expect_status(32'h0, "after write");

    // clear ERRORS while it holds 0
    phase("ERRORS write after reset");
    reg_write_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS write after reset");
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after write");

    // CTRL keeps bit 0 only, and its writes return 0
    phase("CTRL");
    reg_write_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL write of ones");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after writing ones");
    reg_write_expect(ADDR_CTRL, 32'hFFFF_FFFE, 32'h0, "CTRL write with CTRL at 1");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after writing bit 0 low");
    reg_write_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL write of 1");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after writing 1");
    reg_write_expect(ADDR_CTRL, 32'h0, 32'h0, "CTRL write of 0");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after writing 0");

    // staging registers
    phase("DATA0 to DATA3");
    for (int pattern = 0; pattern < 4; pattern++) begin
      logic [127:0] value;
      case (pattern)
        0: value = '1;
        1: value = '0;
        2: value = {4{32'hA5A5_5A5A}};
        default: value = {$urandom, $urandom, $urandom, $urandom};
      endcase
      stage(value);
      expect_staging(value, $sformatf("staging pattern %0d", pattern));
    end
    for (int r = 0; r < 4; r++) begin
      logic [127:0] value;
      value = '0;
      value[32 * r +: 32] = 32'hFFFF_FFFF;
      stage(value);
      expect_staging(value, $sformatf("staging register %0d alone", r));
    end

    // unmapped addresses read 0 and ignore writes
    phase("unmapped addresses");
    unmapped[0] = 16'h0010;
    unmapped[1] = 16'h0028;
    unmapped[2] = 16'h003C;
    unmapped[3] = 16'h0100;
    unmapped[4] = 16'h1014;
    unmapped[5] = 16'h4008;
    unmapped[6] = 16'h8024;
    unmapped[7] = 16'hFFFC;
    other = {$urandom, $urandom, $urandom, $urandom};
    stage(other);
    for (int u = 0; u < 8; u++) begin
      reg_write_expect(unmapped[u], 32'hFFFF_FFFF, 32'h0, "unmapped write");
      reg_expect(unmapped[u], 32'h0, "unmapped address");
    end
    expect_staging(other, "staging after unmapped writes");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    reg_expect(ADDR_ID, {16'b0, 8'(SLICE_BITS), 8'(REVISION)}, "ID after unmapped writes");

    // CMD 1 then CMD 3 across every SRAM
    phase("CMD 1 and CMD 3 in every SRAM");
    indices = '{0, 255, 256, 511, 512, 767, 768, 1023, 1024, 1279};
    for (int n = 0; n < 10; n++) begin
      logic [119:0] data_bits;
      data_bits = 120'({$urandom, $urandom, $urandom, $urandom});
      if (n == 0) begin
        data_bits = '1;
      end else if (n == 1) begin
        data_bits = 120'b1 << $urandom_range(119);
      end
      words[n] = codeword(data_bits);
      write_word(indices[n], {~words[n][127:120], data_bits}, CMD_WRITE_ENCODED);
    end
    for (int n = 0; n < 10; n++) begin
      stage({$urandom, $urandom, $urandom, $urandom});
      expect_word(indices[n], words[n], "CMD 1");
    end

    // CMD with index above 1279 or command 0
    phase("ignored commands");
    other = {$urandom, $urandom, $urandom, $urandom};
    stage(other);
    reg_write(ADDR_CMD, command(1280, CMD_WRITE_ENCODED));
    reg_write(ADDR_CMD, command(1535, CMD_WRITE_RAW));
    reg_write(ADDR_CMD, command(1792, CMD_WRITE_ENCODED));
    reg_write(ADDR_CMD, command(2047, CMD_WRITE_RAW));
    reg_write(ADDR_CMD, command(0, 2'd0));
    reg_write(ADDR_CMD, command(1024, 2'd0));
    reg_write(ADDR_CMD, command(1280, CMD_READ_RAW));
    reg_write(ADDR_CMD, {5'b11111, 11'd256, 14'h3FFF, 2'd0});
    expect_staging(other, "staging after ignored commands");
    for (int n = 0; n < 10; n++) begin
      expect_word(indices[n], words[n], "after ignored commands");
    end
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after CMD 3 reads");
    expect_status(32'h0, "when idle");
    new_access_after_svc_reset(indices, words);
  endtask

  // Lower a CMD 3 during svc_rst_n, then read CTRL from the first cycle after the reset.
  // svc_clk runs at 0.5 ns here, so the service domain can leave its reset while the core still
  // performs the command, and the read must wait for the crossing instead of taking its acknowledge.
  task automatic new_access_after_svc_reset(input int indices [10], input logic [127:0] words [10]);
    logic [127:0] staged;
    logic [31:0]  data;
    logic [31:0]  control;
    int           word;
    bit           acknowledged;
    real          saved_period;

    saved_period = svc_period;
    control = 32'h0;
    phase("CMD 3 lowered during svc_rst_n, CTRL read in the first cycle after it, svc_clk 0.5 ns");
    svc_period = 0.5;
    repeat (4) @(posedge svc_clk);
    for (int offset = 4; offset <= 30; offset += 2) begin
      word = offset % 10;
      control = ~control & 32'h1;
      reg_write(ADDR_CTRL, control);
      staged = {$urandom, $urandom, $urandom, $urandom};
      stage(staged);

      // start the command and reset the service domain while it is in flight
      @(posedge svc_clk);
      reg_we <= 1'b1;
      reg_addr <= ADDR_CMD;
      reg_wdata <= command(indices[word], CMD_READ_RAW);
      reg_req <= 1'b1;
      acknowledged = 1'b0;
      repeat (offset) begin
        @(posedge svc_clk);
        if (reg_ack === 1'b1) begin
          acknowledged = 1'b1;
        end
      end
      svc_rst_n <= 1'b0;
      repeat (3) @(posedge svc_clk);
      reg_req <= 1'b0;
      repeat (3) @(posedge svc_clk);

      // read CTRL from the release edge on
      svc_rst_n <= 1'b1;
      reg_we <= 1'b0;
      reg_addr <= ADDR_CTRL;
      reg_req <= 1'b1;
      queue_access(1'b0, ADDR_CTRL, 32'h0, 1'b0, '0, "", 1'b1);
      reg_finish(data);
      if (data !== control) begin
        report_error($sformatf("CTRL read first after svc_rst_n (CMD 3 to word %0d lowered %0d svc_clk cycles in) gave 0x%08h, expected 0x%08h",
                               indices[word], offset, data, control));
      end
      expect_staging_either(staged, words[word], acknowledged,
                            $sformatf("staging after CMD 3 to word %0d, %0d svc_clk cycles before svc_rst_n", indices[word], offset));
    end
    svc_period = saved_period;
    repeat (4) @(posedge svc_clk);
    expect_status(32'h0, "after the svc_rst_n trials");
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // Send binary 1.0 and decimal 1 of both signs in the five directions, which use entries 315 and 310.
  task automatic run_table_probe(input bit table_valid, input string what);
    int saved_operands;
    int saved_codes;
    saved_operands = bench_operand_count;
    saved_codes = rounding_code_count;
    bench_operand_count = 4;
    rounding_code_count = 5;
    phase($sformatf("%s: binary 1.0 and decimal 1 with TABLE_VALID %0d", what, table_valid));
    send_bench_cases(table_valid);
    bench_operand_count = saved_operands;
    rounding_code_count = saved_codes;
    wait_idle(what);
  endtask

  // Poll STATUS until bit 0 shows the core out of reset, because it lags by a synchroniser.
  task automatic wait_core_out_of_reset(input string what);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 20);
    if (data[0] !== 1'b0) begin
      report_error($sformatf("%s: STATUS 0x%08h, the core still shows reset after %0d reads", what, data, polls));
    end
  endtask

  // Read back every word that the run wrote, the staging word, CTRL, ERRORS and STATUS.
  task automatic expect_power_on_state(input int guard [3], input logic [127:0] guard_value [3],
                                       input logic [127:0] staged, input string what);
    expect_status(32'h0, what);
    reg_expect(ADDR_CTRL, 32'h0, $sformatf("CTRL %s", what));
    reg_expect(ADDR_ERRORS, 32'h0, $sformatf("ERRORS %s", what));
    expect_staging(staged, what);
    for (int n = 0; n < 3; n++) begin
      expect_word(guard[n], guard_value[n], what);
    end
    foreach (entry_used[i]) begin
      if (entry_used[i]) begin
        expect_word(2 * i, table_image[2 * i], what);
        expect_word(2 * i + 1, table_image[2 * i + 1], what);
      end
    end
  endtask

  // Both resets are low from time 0 and rst_n is released first, so the core runs while the
  // service domain is still in reset. Nothing may reach CTRL or the table that the bench did not write.
  task automatic test_power_on();
    int           guard [3];
    logic [127:0] guard_value [3];
    logic [127:0] staged;
    logic [127:0] other;
    bit           acknowledged;

    guard = '{0, 1, 1279};
    entry_used[ENTRY_BINARY_ONE] = 1'b1;
    entry_used[ENTRY_DECIMAL_ONE] = 1'b1;

    // release rst_n alone and convert while svc_rst_n stays low
    phase("power-on: rst_n and svc_rst_n low from time 0");
    repeat (8) @(posedge svc_clk);
    @(posedge clk);
    rst_n <= 1'b1;
    phase("rst_n released, svc_rst_n still low");
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    run_bench_cases(1'b0);
    if (svc_rst_n !== 1'b0) begin
      fatal("svc_rst_n rose before the conversions ended");
    end
    @(posedge svc_clk);
    svc_rst_n <= 1'b1;
    repeat (4) @(posedge svc_clk);

    // registers first, then the table
    phase("registers after power-on");
    reg_expect(ADDR_ID, {16'b0, 8'(SLICE_BITS), 8'(REVISION)}, "ID after power-on");
    expect_status(32'h0, "after power-on");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after power-on");
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after power-on");
    run_table_probe(1'b0, "after power-on");
    for (int n = 0; n < 3; n++) begin
      guard_value[n] = codeword(120'({$urandom, $urandom, $urandom, $urandom}));
      write_word(guard[n], guard_value[n], CMD_WRITE_ENCODED);
    end
    load_entries(1'b0);
    staged = {$urandom, $urandom, $urandom, $urandom};
    stage(staged);
    expect_power_on_state(guard, guard_value, staged, "after loading");
    set_table_valid(1'b1);
    run_bench_cases(1'b1);

    // A request held in the crossing while both resets act stands in for a request flop that
    // powers up at 1. It is lowered during svc_rst_n, so it must never be performed.
    for (int trial = 0; trial < 3; trial++) begin
      string held;
      if (trial == 0) begin
        held = "CTRL write 1";
      end else if (trial == 1) begin
        held = "CMD 1 to word 1279";
      end else begin
        held = "CMD 2 to word 0";
      end
      phase($sformatf("power-on trial %0d: %s in flight through rst_n, then svc_rst_n", trial, held));
      other = {$urandom, $urandom, $urandom, $urandom};
      stage(other);
      @(posedge clk);
      rst_n <= 1'b0;
      repeat (8) @(posedge clk);
      flush_core();
      @(posedge svc_clk);
      reg_we <= 1'b1;
      reg_addr <= (trial == 0) ? ADDR_CTRL : ADDR_CMD;
      reg_wdata <= (trial == 0) ? 32'h1 : (trial == 1) ? command(1279, CMD_WRITE_ENCODED) : command(0, CMD_WRITE_RAW);
      reg_req <= 1'b1;
      acknowledged = 1'b0;
      repeat (6) begin
        @(posedge svc_clk);
        if (reg_ack !== 1'b0) begin
          acknowledged = 1'b1;
        end
      end
      if (acknowledged) begin
        report_error("reg_ack rose for a core-domain access while the core was in reset");
      end

      // take svc_rst_n low, release rst_n three clk cycles later, and lower the request in the reset
      svc_rst_n <= 1'b0;
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
      repeat (4) @(posedge svc_clk);
      reg_req <= 1'b0;
      run_table_probe(1'b0, "core out of reset, svc_rst_n low");
      @(posedge svc_clk);
      svc_rst_n <= 1'b1;
      repeat (4) @(posedge svc_clk);
      expect_power_on_state(guard, guard_value, other, "after the trial");
    end

    // both resets together, svc_rst_n released first
    phase("both resets together, svc_rst_n released first");
    set_table_valid(1'b1);
    staged = {$urandom, $urandom, $urandom, $urandom};
    stage(staged);
    @(posedge svc_clk);
    rst_n <= 1'b0;
    svc_rst_n <= 1'b0;
    repeat (8) @(posedge svc_clk);
    flush_core();
    svc_rst_n <= 1'b1;
    repeat (6) @(posedge svc_clk);
    expect_status(32'h1, "with rst_n still low");
    @(posedge clk);
    rst_n <= 1'b1;
    wait_core_out_of_reset("after both resets");
    expect_power_on_state(guard, guard_value, staged, "after both resets");
    run_table_probe(1'b0, "after both resets");
    set_table_valid(1'b1);
    run_bench_cases(1'b1);
  endtask

  // A result waits, a conversion runs and a core-register access is in flight when rst_n falls.
  task automatic test_core_reset();
    int          entry;
    int          entry_hits;
    logic [31:0] data;
    logic [31:0] counted;
    logic [127:0] bad_value;
    int          waited;
    longint      release_cycle;
    conversion_t item;

    read_cases("random_b2d.hex", 96);
    entry = -1;
    entry_hits = 0;
    for (int i = 0; i < case_count; i++) begin
      item = case_item(i);
      if (item.uses_table && entry < 0) begin
        entry = int'(item.entry);
      end
      if (item.uses_table && int'(item.entry) == entry) begin
        entry_hits++;
      end
    end
    if (entry < 0) begin
      fatal("random_b2d.hex has no case that uses the table");
    end
    reset_both();

    // load with one corrected word, so ERRORS count
    bad_value = table_image[2 * entry] ^ (128'b1 << $urandom_range(119));
    phase($sformatf("load %0d entries, word %0d with a single error", entries_used(), 2 * entry));
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (entry_used[i]) begin
        if (i == entry) begin
          write_word(2 * i, bad_value, CMD_WRITE_RAW);
        end else begin
          write_word(2 * i, table_image[2 * i], CMD_WRITE_ENCODED);
        end
        write_word(2 * i + 1, table_image[2 * i + 1], CMD_WRITE_ENCODED);
      end
    end
    set_table_valid(1'b1);
    run_cases("before the reset", 0);
    counted = errors_value((entry_hits > 255) ? 255 : entry_hits, 0, 2 * entry);
    reg_expect(ADDR_ERRORS, counted, "ERRORS before the reset");

    // first reset in mid-traffic
    phase("rst_n in mid-traffic: result waiting, conversion running, CTRL access in flight");
    rsp_hold = 1'b1;
    send(case_item(0));
    send(case_item(1 % case_count));
    send(case_item(2 % case_count));
    wait_result("mid-traffic reset");
    waited = 0;
    while (accepted_count < completed_count + 2 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (accepted_count < completed_count + 2) begin
      $display("PHASE the second request was not taken while a result waited");
    end
    repeat (3) @(posedge clk);
    fork
      begin
        reg_start(1'b0, ADDR_ERRORS, 32'h0);
        reg_finish(data);
      end
      begin
        @(posedge svc_clk);
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (12) @(posedge clk);
        if (!core_entered) begin
          report_error("the core did not show entering reset");
        end
        rst_n <= 1'b1;
        release_cycle = cycle;
        release_accept_cycle = -1;
        flush_core();
        rsp_hold = 1'b0;
      end
    join
    if (data !== counted && data !== 32'h0) begin
      report_error($sformatf("ERRORS read across the reset gave 0x%08h, expected 0x%08h or 0", data, counted));
    end
    $display("PHASE ERRORS read across the reset gave 0x%08h", data);
    wait_idle("request held across the reset");
    $display("PHASE request held across the reset taken %0d cycles after rst_n rose",
             release_accept_cycle - release_cycle);

    // state after the reset
    phase("state after the reset");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after rst_n");
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after rst_n");
    run_bench_cases(1'b0);
    run_cases("TABLE_VALID cleared by rst_n", 1);
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after table errors");
    set_table_valid(1'b1);
    run_cases("table kept through rst_n", 0);
    reg_expect(ADDR_ERRORS, errors_value((entry_hits > 255) ? 255 : entry_hits, 0, 2 * entry),
               "ERRORS counted again");

    // second reset: a result waits with the datapath idle, so req_ready and rsp_valid must fall together
    phase("rst_n with a result waiting and req_ready high");
    rsp_hold = 1'b1;
    send(case_item(3 % case_count));
    wait_result("idle reset");
    waited = 0;
    while (!previous_req_ready && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!previous_req_ready) begin
      $display("PHASE req_ready stays low while a result waits, so only rsp_valid is watched");
    end
    @(posedge clk);
    entry_probe = 1'b1;
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    entry_probe = 1'b0;
    rsp_hold = 1'b0;

    // read STATUS and hold a CTRL read through the reset
    phase("STATUS and a held CTRL read during rst_n");
    expect_status(32'h1, "during core reset");
    reg_start(1'b0, ADDR_CTRL, 32'h0);
    repeat (24) begin
      @(posedge svc_clk);
      if (reg_ack !== 1'b0) begin
        report_error("reg_ack rose for a core register while the core was in reset");
      end
    end
    @(posedge clk);
    rst_n <= 1'b1;
    release_cycle = cycle;
    release_accept_cycle = -1;
    flush_core();
    item = case_item(4 % case_count);
    send(without_table(item));
    reg_finish(data);
    if (data !== 32'h0) begin
      report_error($sformatf("CTRL read held through rst_n gave 0x%08h, expected 0", data));
    end
    wait_idle("request after the reset");
    $display("PHASE request of the first cycle after rst_n taken %0d cycles after it rose",
             release_accept_cycle - release_cycle);
    waited = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      waited++;
    end while (data[0] !== 1'b0 && waited < 20);
    expect_status(32'h0, "after rst_n rose");
    set_table_valid(1'b1);
    run_cases("after the second reset", 0);
  endtask

  // Hold an ERRORS write on reg_req through svc_rst_n, with three errors counted before it and five while
  // svc_rst_n is low. Trial 0 waits for reg_ack before the reset, trial 1 raises reg_req in the reset, and
  // trials 2 to 5 start the reset 0 to 3 svc_clk cycles after reg_req, where the core may or may not have
  // performed the first clear.
  task automatic svc_reset_clear();
    logic [31:0] counted_first;
    logic [31:0] counted_since;
    logic [31:0] counted_both;
    logic [31:0] first;
    logic [31:0] second;
    bit          acknowledged;
    int          delay;
    int          waited;
    int          repeated;
    string       seen;

    phase("ERRORS write held through svc_rst_n");
    store_entry(ENTRY_BINARY_ONE, 1, 0);
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS before the held clears");
    counted_first = errors_value(3, 0, WORD_BINARY_ONE);
    counted_since = errors_value(5, 0, WORD_BINARY_ONE);
    counted_both = errors_value(8, 0, WORD_BINARY_ONE);
    repeated = 0;
    for (int trial = 0; trial < 6; trial++) begin
      for (int n = 0; n < 3; n++) begin
        send(one_conversion(1'b0, 1'b0));
      end
      wait_idle("conversions ahead of the held clear");
      reg_expect(ADDR_ERRORS, counted_first, "ERRORS ahead of the held clear");

      // raise the clear and reset the service domain with reg_req high
      delay = (trial == 0) ? REG_TIMEOUT : trial - 2;
      acknowledged = 1'b0;
      first = 32'h0;
      @(posedge svc_clk);
      if (delay < 0) begin
        svc_rst_n <= 1'b0;
        repeat (2) @(posedge svc_clk);
      end
      reg_we <= 1'b1;
      reg_addr <= ADDR_ERRORS;
      reg_wdata <= $urandom;
      reg_req <= 1'b1;
      waited = 0;
      while (waited < delay && !acknowledged) begin
        @(posedge svc_clk);
        waited++;
        if (reg_ack === 1'b1) begin
          acknowledged = 1'b1;
          first = reg_rdata;
        end
      end
      if (trial == 0 && !acknowledged) begin
        fatal("no reg_ack for the ERRORS write ahead of svc_rst_n");
      end
      svc_rst_n <= 1'b0;
      if (delay < 0) begin
        seen = "reg_req raised 2 svc_clk cycles into svc_rst_n";
      end else if (acknowledged) begin
        seen = $sformatf("svc_rst_n %0d svc_clk cycles after reg_req, reg_ack seen", waited);
      end else begin
        seen = $sformatf("svc_rst_n %0d svc_clk cycles after reg_req, no reg_ack yet", waited);
      end
      phase($sformatf("held clear %0d: %s", trial, seen));

      // count five more while the service domain is in reset
      repeat (4) @(posedge svc_clk);
      for (int n = 0; n < 5; n++) begin
        send(one_conversion(1'b0, 1'b0));
      end
      wait_idle("conversions during svc_rst_n");
      @(posedge svc_clk);
      svc_rst_n <= 1'b1;
      queue_access(1'b1, ADDR_ERRORS, 32'h0, 1'b0, '0, "", 1'b1);
      reg_finish(second);

      // A clear that the core performed is repeated and returns the five alone. One raised in the reset
      // is performed once, after it.
      if (acknowledged && first !== counted_first) begin
        report_error($sformatf("held clear %0d returned 0x%08h ahead of svc_rst_n, expected 0x%08h", trial, first,
                               counted_first));
      end
      if (second === counted_since && delay >= 0) begin
        repeated++;
      end else if (acknowledged || second !== counted_both) begin
        report_error($sformatf("held clear %0d returned 0x%08h after svc_rst_n, expected 0x%08h%s", trial, second,
                               (delay < 0) ? counted_both : counted_since,
                               (acknowledged || delay < 0) ? "" : $sformatf(" or 0x%08h", counted_both)));
      end
      reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after the held clear");
    end
    phase($sformatf("%0d of 5 clears raised ahead of svc_rst_n were performed before it and again after it",
                    repeated));
    store_entry(ENTRY_BINARY_ONE, 0, 0);
  endtask

  // Conversions run on while svc_rst_n falls during a held CMD 1.
  task automatic test_svc_reset();
    int          trial_entry [4];
    int          trials;
    int          held;
    logic [31:0] data;
    conversion_t item;
    bit          background [CASE_LIMIT];

    svc_period = 5.0;
    read_cases("random_d2b.hex", 96);
    entry_used[0] = 1'b1;
    trial_entry = '{-1, -1, -1, -1};
    trials = 0;
    for (int i = 0; i < case_count && trials < 4; i++) begin
      item = case_item(i);
      if (item.uses_table && item.entry > 1) begin
        bit seen;
        seen = 1'b0;
        for (int t = 0; t < trials; t++) begin
          if (trial_entry[t] == int'(item.entry)) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          trial_entry[trials] = int'(item.entry);
          trials++;
        end
      end
    end
    if (trials < 2) begin
      fatal("random_d2b.hex uses fewer than two entries above 1");
    end
    for (int i = 0; i < case_count; i++) begin
      item = case_item(i);
      background[i] = 1'b1;
      for (int t = 0; t < trials; t++) begin
        if (item.uses_table && int'(item.entry) == trial_entry[t]) begin
          background[i] = 1'b0;
        end
      end
    end
    reset_both();

    // load all but the high words of the trial entries
    phase($sformatf("load %0d entries without %0d high words", entries_used(), trials));
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (entry_used[i]) begin
        bit trial;
        trial = 1'b0;
        for (int t = 0; t < trials; t++) begin
          if (trial_entry[t] == i) begin
            trial = 1'b1;
          end
        end
        if (!trial) begin
          write_word(2 * i, table_image[2 * i], CMD_WRITE_ENCODED);
        end
        write_word(2 * i + 1, table_image[2 * i + 1], CMD_WRITE_ENCODED);
      end
    end
    set_table_valid(1'b1);

    // keep conversions running through the trials
    gap_percent = 30;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < case_count; i++) begin
        if (background[i]) begin
          send(case_item(i));
        end
      end
    end

    // hold CMD 1 on reg_req through svc_rst_n, raised in the reset first and then ever earlier before it
    held = 0;
    for (int t = 0; t < trials; t++) begin
      int  word;
      int  delay;
      bit  acknowledged;
      word = 2 * trial_entry[t];
      delay = (t == 0) ? -1 : (t == 1) ? 1 : (t == 2) ? 3 : 6;
      phase($sformatf("trial %0d: CMD 1 to word %0d, svc_rst_n %0d svc_clk cycles after reg_req", t, word,
                      delay));
      stage(table_image[word]);
      acknowledged = 1'b0;
      if (delay < 0) begin
        @(posedge svc_clk);
        svc_rst_n <= 1'b0;
        repeat (2) @(posedge svc_clk);
        reg_start(1'b1, ADDR_CMD, command(word, CMD_WRITE_ENCODED));
        repeat (4) @(posedge svc_clk);
      end else begin
        reg_start(1'b1, ADDR_CMD, command(word, CMD_WRITE_ENCODED));
        repeat (delay) begin
          @(posedge svc_clk);
          if (reg_ack === 1'b1) begin
            acknowledged = 1'b1;
          end
        end
        svc_rst_n <= 1'b0;
        repeat (6) @(posedge svc_clk);
      end
      svc_rst_n <= 1'b1;
      if (!acknowledged) begin
        held++;
      end
      reg_finish(data);
      expect_staging(table_image[word], "staging kept through svc_rst_n");
      expect_word(word, table_image[word], "written through svc_rst_n");
      expect_word(word + 1, table_image[word + 1], "neighbour");
      if (entry_used[trial_entry[t] - 1]) begin
        expect_word(word - 1, table_image[word - 1], "neighbour");
      end
      expect_word(0, table_image[0], "word 0");
    end
    if (held == 0) begin
      report_error("no trial held its access through svc_rst_n");
    end
    phase($sformatf("%0d of %0d trials held the access through the reset", held, trials));

    // an access in the first cycle after the reset ends
    phase("accesses in the first cycle after svc_rst_n");
    access_after_svc_reset(1'b0, ADDR_CTRL, 32'h0, data);
    if (data !== 32'h1) begin
      report_error($sformatf("CTRL read first after svc_rst_n gave 0x%08h, expected 1", data));
    end
    stage(128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210);
    access_after_svc_reset(1'b0, ADDR_DATA2, 32'h0, data);
    if (data !== 32'h89AB_CDEF) begin
      report_error($sformatf("DATA2 read first after svc_rst_n gave 0x%08h, expected 0x89ABCDEF", data));
    end
    access_after_svc_reset(1'b1, ADDR_DATA0, 32'h5A5A_0F0F, data);
    reg_expect(ADDR_DATA0, 32'h5A5A_0F0F, "DATA0 written first after svc_rst_n");
    expect_status(32'h0, "after svc_rst_n");

    // the conversions and the table
    wait_idle("conversions through svc_rst_n");
    phase($sformatf("%0d results taken while svc_rst_n was low", completed_in_svc_reset));
    if (completed_in_svc_reset == 0) begin
      report_error("no conversion completed while svc_rst_n was low");
    end
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after svc_rst_n");
    svc_reset_clear();
    gap_percent = 0;
    run_cases("every case after the trials", 0);
    print_latency();
  endtask

  // ---------------------------------------------------------------------
  // register reads that meet rst_n

  // sweep of the reset_read run
  int read_offset_first = -4;
  int read_offset_last = 24;
  int read_phases = 8;
  int read_length_count = 2;
  int read_lengths [2] = '{4, 16};

  realtime last_clk_rise = 0.0;
  realtime last_svc_rise = 0.0;
  realtime ack_rise_time = 0.0;
  bit      ack_watch = 1'b0;
  bit      watched_req = 1'b0;
  bit      watched_ack = 1'b0;
  int      acks_in_request = 0;
  bit      reset_released = 1'b0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
  end

  always @(posedge svc_clk) begin
    last_svc_rise = $realtime;
  end

  // Allow exactly one reg_ack for each reg_req, sampled at the falling edge where neither side drives.
  always @(negedge svc_clk) begin
    if (ack_watch) begin
      if (reg_req === 1'b1 && !watched_req) begin
        acks_in_request = 0;
      end
      if (reg_ack === 1'b1 && !watched_ack) begin
        ack_rise_time = last_svc_rise;
        acks_in_request++;
        if (reg_req !== 1'b1) begin
          report_error($sformatf("reg_ack rose at %0.3f ns while reg_req was low", last_svc_rise));
        end else if (acks_in_request > 1) begin
          report_error($sformatf("second reg_ack at %0.3f ns for one reg_req", last_svc_rise));
        end
      end
      watched_req = (reg_req === 1'b1);
      watched_ack = (reg_ack === 1'b1);
    end
  end

  // Read or write address with rst_n low for length clk cycles. rst_n falls offset cycles after the first clk
  // edge that follows the rise of reg_req, and that rise lies phase_index steps of clk_period / read_phases
  // into a clk cycle. The access in the first svc_clk cycle after rst_n rises writes CTRL back to 1.
  task automatic reset_read_trial(input logic [15:0] address, input logic write, input logic [31:0] held,
                                  input int offset, input int length, input int phase_index, output int ack_edge,
                                  output bit cleared, output realtime request_time);
    realtime     target;
    realtime     stretch;
    realtime     fall_time;
    real         base_period;
    logic [31:0] data;
    logic [31:0] ignored;

    // stretch one svc_clk half cycle so that reg_req rises at the chosen clk phase
    base_period = svc_period;
    target = (real'(phase_index) + 0.5) * clk_period / real'(read_phases);
    @(posedge svc_clk);
    stretch = target - ($realtime - last_clk_rise) - 2.0 * base_period;
    while (stretch < 0.0) begin
      stretch += clk_period;
    end
    while (stretch >= clk_period) begin
      stretch -= clk_period;
    end
    #0.1;
    svc_period = base_period + 2.0 * stretch;
    @(negedge svc_clk);
    #0.1;
    svc_period = base_period;
    @(posedge svc_clk);
    request_time = $realtime + base_period;
    fall_time = request_time + (clk_period - target) + real'(offset) * clk_period;

    reset_released = 1'b0;
    fork
      begin
        @(posedge svc_clk);
        if ($realtime - last_clk_rise < target - 0.002 || $realtime - last_clk_rise > target + 0.002) begin
          fatal($sformatf("reg_req edge at clk phase %0.3f ns, expected %0.3f ns", $realtime - last_clk_rise, target));
        end
        reg_we <= write;
        reg_addr <= address;
        reg_wdata <= $urandom;
        reg_req <= 1'b1;
        queue_access(write, address, 32'h0, 1'b0, '0, "", 1'b1);
        reg_finish(data);
        ack_edge = $rtoi((ack_rise_time - request_time) / base_period + 0.5);

        // write CTRL from the first svc_clk edge after rst_n rises
        wait (reset_released);
        @(posedge svc_clk);
        reg_we <= 1'b1;
        reg_addr <= ADDR_CTRL;
        reg_wdata <= 32'h1;
        reg_req <= 1'b1;
        queue_access(1'b1, ADDR_CTRL, 32'h1, 1'b0, '0, "", 1'b1);
        reg_finish(ignored);
      end
      begin
        do begin
          @(posedge clk);
        end while ($realtime < fall_time - clk_period / 2.0);
        if ($realtime < fall_time - 0.002 || $realtime > fall_time + 0.002) begin
          fatal($sformatf("rst_n fell at %0.3f ns, expected %0.3f ns", $realtime, fall_time));
        end
        rst_n <= 1'b0;
        repeat (length) @(posedge clk);
        rst_n <= 1'b1;
        reset_released = 1'b1;
      end
    join

    if (data !== held && data !== 32'h0) begin
      report_error($sformatf("%s of 0x%04h with rst_n low %0d cycles from offset %0d at clk phase %0.3f ns gave 0x%08h, expected 0x%08h or 0",
                             access_name(write), address, length, offset, target, data, held));
    end
    cleared = (data !== held);
    reg_expect(ADDR_CTRL, 32'h1, $sformatf("CTRL written first after rst_n (offset %0d, phase %0d)", offset, phase_index));
    if (write) begin
      reg_expect(address, 32'h0, $sformatf("ERRORS after a clear that met rst_n (offset %0d, phase %0d)", offset,
                                           phase_index));
    end
  endtask

  // Count one corrected and one uncorrectable error of entry 315 with a binary 1.0 conversion.
  task automatic count_errors(output logic [31:0] errors);
    conversion_t item;
    bit          known;
    item = without_table(bench_item(bench_operand(0), RND_NEAREST_EVEN, 1'b1, known));
    send(item);
    wait_idle("binary 1.0 with errors in both words");
    reg_read(ADDR_ERRORS, errors);
    if (errors[15:0] !== 16'h0101 || !(int'(errors[26:16]) inside {2 * ENTRY_BINARY_ONE, 2 * ENTRY_BINARY_ONE + 1})
        || errors[31:27] !== 5'd0) begin
      report_error($sformatf("ERRORS 0x%08h after one conversion with errors in both words of entry %0d", errors,
                             ENTRY_BINARY_ONE));
    end
  endtask

  // Sweep every offset and phase for one register and one reset length, then compare neighbouring phases.
  // An access that returns the value before the reset at one phase and the value after it at the next, with
  // reg_ack at the same edge, took data that changed within one phase step of the edge that samples it.
  // This simulation has no delays, so such a flip stands in for the mixed word that silicon would return.
  task automatic reset_read_sweep(input logic [15:0] address, input logic write, input string name,
                                  input int length);
    int          ack_edge [64][16];
    bit          cleared [64][16];
    realtime     request_time [64][16];
    logic [31:0] held;
    string       line;
    int          offsets;
    int          other_offset;
    int          other_phase;
    real         step;
    string       first_value;
    string       second_value;
    string       access;

    access = access_name(write);
    offsets = read_offset_last - read_offset_first + 1;
    step = clk_period / real'(read_phases);
    phase($sformatf("%s %s, rst_n low %0d cycles, offsets %0d to %0d, %0d phases (reg_ack edge, B or A for the value before or after the reset)",
                    name, access, length, read_offset_first, read_offset_last, read_phases));
    held = 32'h1;
    if (address == ADDR_ERRORS) begin
      count_errors(held);
    end
    for (int o = 0; o < offsets; o++) begin
      line = "";
      for (int p = 0; p < read_phases; p++) begin
        reset_read_trial(address, write, held, read_offset_first + o, length, p, ack_edge[o][p], cleared[o][p],
                         request_time[o][p]);
        line = {line, $sformatf(" %0d%s", ack_edge[o][p], cleared[o][p] ? "A" : "B")};
        if (address == ADDR_ERRORS) begin
          count_errors(held);
        end
      end
      $display("PHASE %s %s, rst_n %0d cycles, offset %0d:%s", name, access, length, read_offset_first + o, line);
    end

    // neighbouring phases, the last one next to the first of the offset below
    for (int o = 0; o < offsets; o++) begin
      for (int p = 0; p < read_phases; p++) begin
        other_offset = (p + 1 < read_phases) ? o : o - 1;
        other_phase = (p + 1 < read_phases) ? p + 1 : 0;
        if (other_offset >= 0 && ack_edge[o][p] == ack_edge[other_offset][other_phase]
            && cleared[o][p] != cleared[other_offset][other_phase]) begin
          first_value = cleared[o][p] ? "after" : "before";
          second_value = cleared[o][p] ? "before" : "after";
          report_error($sformatf("%s %s, rst_n low %0d cycles: reg_ack %0d svc_clk cycles after reg_req both at offset %0d, phase %0.3f ns (reg_req at %0.3f ns) and at offset %0d, phase %0.3f ns (reg_req at %0.3f ns), with the value %s the reset in the first and %s it in the second, so the returned data changed next to the edge that sampled it",
                                 name, access, length, ack_edge[o][p], read_offset_first + o, (real'(p) + 0.5) * step,
                                 request_time[o][p], read_offset_first + other_offset,
                                 (real'(other_phase) + 0.5) * step, request_time[other_offset][other_phase],
                                 first_value, second_value));
        end
      end
    end
  endtask

  // CTRL at 1 and ERRORS counting before each read, which rst_n meets from before reg_req to after reg_ack.
  task automatic test_reset_read();
    logic [127:0] stored;
    int           low_word;

    reset_both();
    low_word = 2 * ENTRY_BINARY_ONE;
    phase($sformatf("load entry %0d: word %0d with a double error, word %0d with a single error", ENTRY_BINARY_ONE,
                    low_word, low_word + 1));
    stored = table_image[low_word] ^ (128'b1 << 17) ^ (128'b1 << 90);
    write_word(low_word, stored, CMD_WRITE_RAW);
    expect_word(low_word, stored, "double error");
    stored = table_image[low_word + 1] ^ (128'b1 << 64);
    write_word(low_word + 1, stored, CMD_WRITE_RAW);
    expect_word(low_word + 1, stored, "single error");
    set_table_valid(1'b1);
    ack_watch = 1'b1;
    for (int n = 0; n < read_length_count; n++) begin
      reset_read_sweep(ADDR_CTRL, 1'b0, "CTRL", read_lengths[n]);
      reset_read_sweep(ADDR_ERRORS, 1'b0, "ERRORS", read_lengths[n]);
    end
    ack_watch = 1'b0;
    expect_status(32'h0, "after the reads");
  endtask

  // ---------------------------------------------------------------------
  // service reset at the edges of a register access

  localparam int EDGE_WORD = 1270;

  // edge sweeps of the svc_reset run
  int  edge_phases = 3;
  int  write_fall_count = 11;
  real write_falls [11] = '{-2.5, -2.0, -1.9, -1.5, -1.1, -1.0, -0.9, -0.5, -0.1, 0.0, 0.5};

  // Raise an access at the third svc_clk edge from now, placed at clk phase target, and pull svc_rst_n low
  // for six svc_clk cycles from fall_offset cycles after that edge. A whole offset drives svc_rst_n at an edge,
  // a fractional one between edges. Without reg_ack the master lowers reg_req at the fourth edge of the reset.
  // ack_edge counts the edges from the raise to the first that sees reg_ack, and is -1 for a dropped access.
  // Note that Verilator samples a value driven with <= at an edge at that same edge, so reg_req is sampled at
  // the raise and a whole offset acts like a fall just before its edge.
  task automatic reset_edge_trial(input logic [15:0] address, input logic [31:0] data, input real target,
                                  input real fall_offset, output int ack_edge);
    realtime stretch;
    real     base_period;
    int      fall_edge;
    real     fall_fraction;
    int      low_edges;
    int      release_edge;
    bit      dropped;

    // stretch one svc_clk half cycle so that reg_req rises at the chosen clk phase
    base_period = svc_period;
    @(posedge svc_clk);
    stretch = target - ($realtime - last_clk_rise) - 4.0 * base_period;
    while (stretch < 0.0) begin
      stretch += clk_period;
    end
    while (stretch >= clk_period) begin
      stretch -= clk_period;
    end
    #0.1;
    svc_period = base_period + 2.0 * stretch;
    @(negedge svc_clk);
    #0.1;
    svc_period = base_period;
    @(posedge svc_clk);

    fall_edge = int'($floor(fall_offset));
    fall_fraction = fall_offset - real'(fall_edge);
    if (fall_edge < -3) begin
      fatal($sformatf("svc_rst_n offset %0.2f lies before the start of the trial", fall_offset));
    end
    ack_edge = -1;
    low_edges = 0;
    release_edge = 0;
    dropped = 1'b0;

    // Step edge by edge from three edges ahead of the raise to 12 edges after the release. A CMD answers
    // within about six edges, so a dropped access that the port still completed would show by then.
    for (int edge_index = -3; release_edge == 0 || edge_index < release_edge + 12; edge_index++) begin
      if (edge_index > -3) begin
        @(posedge svc_clk);
      end
      if (svc_rst_n === 1'b0) begin
        low_edges++;
      end

      // follow reg_ack
      if (edge_index > 0 && reg_ack === 1'b1) begin
        if (dropped) begin
          report_error($sformatf("reg_ack at 0x%04h %0d svc_clk cycles after reg_req, which fell without it in svc_rst_n",
                                 address, edge_index));
        end else if (ack_edge < 0) begin
          ack_edge = edge_index;
          reg_req <= 1'b0;
        end
      end
      if (ack_edge < 0 && !dropped && low_edges == 4) begin
        dropped = 1'b1;
        reg_req <= 1'b0;
      end

      // raise the access
      if (edge_index == 0) begin
        if ($realtime - last_clk_rise < target - 0.002 || $realtime - last_clk_rise > target + 0.002) begin
          fatal($sformatf("reg_req edge at clk phase %0.3f ns, expected %0.3f ns", $realtime - last_clk_rise, target));
        end
        reg_we <= 1'b1;
        reg_addr <= address;
        reg_wdata <= data;
        reg_req <= 1'b1;
      end

      // pull svc_rst_n low at this edge or between it and the next, and release it six edges later
      if (edge_index == fall_edge) begin
        if (fall_fraction > 0.0) begin
          fork
            begin
              #(fall_fraction * base_period);
              svc_rst_n = 1'b0;
            end
          join_none
        end else begin
          svc_rst_n <= 1'b0;
        end
      end
      if (low_edges == 6 && release_edge == 0) begin
        svc_rst_n <= 1'b1;
        release_edge = edge_index;
      end
    end
  endtask

  // read DATA0 to DATA3 as one staging word
  task automatic read_staging(output logic [127:0] value);
    logic [31:0] data;
    for (int r = 0; r < staging_registers; r++) begin
      reg_read(ADDR_DATA0 + 16'(4 * r), data);
      value[32 * r +: 32] = data;
    end
  endtask

  function automatic string ack_text(input int ack_edge);
    if (ack_edge < 0) begin
      return "no reg_ack";
    end
    return $sformatf("reg_ack %0d svc_clk cycles after reg_req", ack_edge);
  endfunction

  // Sweep svc_rst_n over a CMD 3 of word 1270 from the edge that raises reg_req to past reg_ack. An acknowledged
  // command leaves the word read (R) in DATA0 to DATA3, and a dropped one leaves the staged value (S).
  task automatic cmd3_edge_sweep(input logic [127:0] stored, input logic [127:0] staged, input real target);
    logic [127:0] value;
    logic [127:0] expected;
    int           ack_edge;
    int           last;
    int           dropped;
    int           performed;
    string        line;
    string        seen;
    string        found;

    // find reg_ack with the reset well after it
    stage(staged);
    reset_edge_trial(ADDR_CMD, command(EDGE_WORD, CMD_READ_RAW), target, 16.0, ack_edge);
    if (ack_edge < 0) begin
      fatal($sformatf("no reg_ack for CMD 3 of word %0d at clk phase %0.3f ns", EDGE_WORD, target));
    end
    expect_status(32'h0, "after the CMD 3 ahead of the sweep");
    expect_staging(stored, $sformatf("CMD 3 of word %0d ahead of the sweep", EDGE_WORD));
    last = ack_edge + 1;
    phase($sformatf("CMD 3 of word %0d, reg_req at clk phase %0.3f ns: reg_ack %0d svc_clk cycles after reg_req, svc_rst_n 0 to %0d cycles after it (S for the staged value kept, R for the word read)",
                    EDGE_WORD, target, ack_edge, last));

    line = "";
    dropped = 0;
    performed = 0;
    for (int k = 0; k <= last; k++) begin
      stage(staged);
      reset_edge_trial(ADDR_CMD, command(EDGE_WORD, CMD_READ_RAW), target, real'(k), ack_edge);
      expect_status(32'h0, "after a CMD 3 that met svc_rst_n");
      read_staging(value);
      expected = (ack_edge < 0) ? staged : stored;
      if (value === staged) begin
        seen = "S";
        found = "the staged value";
      end else if (value === stored) begin
        seen = "R";
        found = "the word read";
      end else begin
        seen = "?";
        found = "neither the staged value nor the word read";
      end
      line = {line, " ", seen};
      if (ack_edge < 0) begin
        dropped++;
      end else begin
        performed++;
      end
      phase($sformatf("CMD 3, clk phase %0.3f ns, svc_rst_n %0d cycles after reg_req: %s, DATA0 to DATA3 %s", target,
                      k, ack_text(ack_edge), seen));
      if (value !== expected) begin
        report_error($sformatf("CMD 3 of word %0d with svc_rst_n %0d svc_clk cycles after reg_req at clk phase %0.3f ns: %s, DATA0 to DATA3 %032h (%s), expected %032h",
                               EDGE_WORD, k, target, ack_text(ack_edge), value, found, expected));
      end
    end
    $display("PHASE CMD 3 at clk phase %0.3f ns, svc_rst_n 0 to %0d cycles after reg_req:%s", target, last, line);
    if (dropped == 0 || performed == 0) begin
      report_error($sformatf("the CMD 3 sweep at clk phase %0.3f ns gave %0d dropped and %0d acknowledged commands, expected both",
                             target, dropped, performed));
    end
  endtask

  // Sweep the fall of svc_rst_n over the svc_clk cycles around the raise of a DATA write, one register in turn.
  // An acknowledged write leaves its data (W) in that register, and a dropped one leaves the staged value (S).
  task automatic data_write_edge_sweep(input logic [127:0] staged, input real target, input int first_register);
    logic [127:0] value;
    logic [127:0] written;
    logic [127:0] expected;
    logic [31:0]  data;
    int           register;
    int           ack_edge;
    int           dropped;
    int           performed;
    string        line;
    string        seen;
    string        found;

    phase($sformatf("DATA writes, reg_req at clk phase %0.3f ns, svc_rst_n from %0.2f to %0.2f svc_clk cycles after reg_req (S for the staged value kept, W for the write performed)",
                    target, write_falls[0], write_falls[write_fall_count - 1]));
    line = "";
    dropped = 0;
    performed = 0;
    for (int i = 0; i < write_fall_count; i++) begin
      register = (first_register + i) % 4;
      data = ~staged[32 * register +: 32];
      written = staged;
      written[32 * register +: 32] = data;
      stage(staged);
      reset_edge_trial(ADDR_DATA0 + 16'(4 * register), data, target, write_falls[i], ack_edge);
      expect_status(32'h0, "after a DATA write that met svc_rst_n");
      read_staging(value);
      expected = (ack_edge < 0) ? staged : written;
      if (value === staged) begin
        seen = "S";
        found = "the staged value";
      end else if (value === written) begin
        seen = "W";
        found = "the staged value with the write";
      end else begin
        seen = "?";
        found = "neither the staged value nor the write";
      end
      line = {line, " ", seen};
      if (ack_edge < 0) begin
        dropped++;
      end else begin
        performed++;
      end
      phase($sformatf("DATA%0d write, clk phase %0.3f ns, svc_rst_n %0.2f cycles after reg_req: %s, DATA0 to DATA3 %s",
                      register, target, write_falls[i], ack_text(ack_edge), seen));
      if (value !== expected) begin
        report_error($sformatf("DATA%0d write of 0x%08h with svc_rst_n %0.2f svc_clk cycles after reg_req at clk phase %0.3f ns: %s, DATA0 to DATA3 %032h (%s), expected %032h",
                               register, data, write_falls[i], target, ack_text(ack_edge), value, found, expected));
      end
    end
    $display("PHASE DATA writes at clk phase %0.3f ns:%s", target, line);
    if (dropped == 0 || performed == 0) begin
      report_error($sformatf("the DATA write sweep at clk phase %0.3f ns gave %0d dropped and %0d acknowledged writes, expected both",
                             target, dropped, performed));
    end
  endtask

  // CMD 3 and DATA writes that svc_rst_n meets next to the edges where the port samples and acknowledges.
  task automatic test_svc_reset_edge();
    logic [127:0] stored;
    logic [127:0] staged;
    real          target;

    reset_both();
    stored = {$urandom, $urandom, $urandom, $urandom};
    staged = ~stored;
    phase($sformatf("write word %0d with CMD 2", EDGE_WORD));
    write_word(EDGE_WORD, stored, CMD_WRITE_RAW);
    expect_word(EDGE_WORD, stored, "stored with CMD 2");

    ack_watch = 1'b1;
    for (int p = 0; p < edge_phases; p++) begin
      target = (real'(p) + 0.5) * clk_period / real'(edge_phases);
      cmd3_edge_sweep(stored, staged, target);
      data_write_edge_sweep(staged, target, p);
    end
    ack_watch = 1'b0;

    expect_status(32'h0, "after the svc_rst_n trials");
    expect_word(EDGE_WORD, stored, "after the svc_rst_n trials");
  endtask

  // ---------------------------------------------------------------------
  // ERRORS clear

  localparam logic [31:0] ID_REVISION_3 = 32'h0000_1403;

  // sweep of a clear against one counted error
  int clear_lead = 8;
  int clear_offset_first = -10;
  int clear_offset_last = 10;

  // Count errors to mid-range and to saturation, clear each, and clear again at 0.
  task automatic clear_counts();
    logic [31:0] data;
    logic [31:0] saturated;

    // mid-range counts, the last error in word 620
    phase("count to mid-range: 45 binary 1.0 with two corrected words, 37 decimal 1 with one uncorrectable word");
    store_entry(ENTRY_BINARY_ONE, 1, 1);
    store_entry(ENTRY_DECIMAL_ONE, 2, 0);
    for (int n = 0; n < 45; n++) begin
      send(one_conversion(1'b0, 1'b0));
    end
    for (int n = 0; n < 37; n++) begin
      send(one_conversion(1'b1, 1'b1));
    end
    wait_idle("conversions to mid-range counts");
    reg_expect(ADDR_ERRORS, errors_value(90, 37, WORD_DECIMAL_ONE), "ERRORS at mid-range counts");

    // other writes return 0 and leave the counts alone
    phase("writes other than ERRORS while ERRORS counts");
    reg_write_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL write with CTRL at 1");
    reg_write_expect(ADDR_CMD, command(WORD_BINARY_ONE, CMD_READ_RAW), 32'h0, "CMD 3 write");
    reg_write_expect(ADDR_DATA0, 32'hFFFF_FFFF, 32'h0, "DATA0 write");
    reg_write_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h0, "ID write");
    reg_write_expect(ADDR_ERRORS + 16'h2, 32'hFFFF_FFFF, 32'h0, "write to 0x000E");
    reg_write_expect(ADDR_ERRORS | 16'h8000, 32'hFFFF_FFFF, 32'h0, "write to 0x800C");
    reg_expect(ADDR_ERRORS, errors_value(90, 37, WORD_DECIMAL_ONE), "ERRORS after other writes");

    // The CMD 3 above read a word with a single error just before the clear, and must not count in it.
    phase("clear at mid-range counts");
    clear_errors(data);
    if (data !== errors_value(90, 37, WORD_DECIMAL_ONE)) begin
      report_error($sformatf("ERRORS write at mid-range counts returned 0x%08h, expected 0x%08h", data,
                             errors_value(90, 37, WORD_DECIMAL_ONE)));
    end
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after the clear at mid-range counts");

    // clear at 0
    phase("clear at 0");
    clear_errors(data);
    if (data !== 32'h0) begin
      report_error($sformatf("ERRORS write at 0 returned 0x%08h", data));
    end
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after the clear at 0");

    // both counts past 255
    phase("clear at saturated counts: 130 conversions of each with two errors");
    store_entry(ENTRY_DECIMAL_ONE, 2, 2);
    for (int n = 0; n < 130; n++) begin
      send(one_conversion(1'b0, 1'b0));
      send(one_conversion(1'b1, 1'b1));
    end
    wait_idle("conversions to saturation");
    reg_read(ADDR_ERRORS, saturated);
    if (saturated[15:0] !== 16'hFFFF || saturated[31:27] !== 5'd0
        || !(int'(saturated[26:16]) inside {WORD_DECIMAL_ONE, WORD_DECIMAL_ONE + 1})) begin
      report_error($sformatf("ERRORS 0x%08h after 260 errors of each kind, the last in entry %0d", saturated,
                             ENTRY_DECIMAL_ONE));
    end
    clear_errors(data);
    if (data !== saturated) begin
      report_error($sformatf("ERRORS write at saturated counts returned 0x%08h, expected 0x%08h", data, saturated));
    end
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after the clear at saturated counts");

    // count from 0 again
    send(one_conversion(1'b0, 1'b0));
    wait_idle("conversion after the clear at saturation");
    reg_read(ADDR_ERRORS, data);
    if (data[15:0] !== 16'h0002 || data[31:27] !== 5'd0
        || !(int'(data[26:16]) inside {WORD_BINARY_ONE, WORD_BINARY_ONE + 1})) begin
      report_error($sformatf("ERRORS 0x%08h after one conversion with two corrected words following the clear",
                             data));
    end
  endtask

  // Raise an ERRORS write at the svc_clk edge clear_lead cycles ahead, placed at clk phase target, and offer
  // a conversion offset clk cycles after the first clk edge that samples reg_req. Each step of offset moves
  // the conversion's error by exactly one clk cycle against the clear.
  task automatic clear_error_trial(input conversion_t item, input int offset, input real target,
                                   output logic [31:0] cleared);
    realtime stretch;
    realtime request_time;
    realtime send_time;
    real     base_period;

    // stretch one svc_clk half cycle so that the request edge lies at the chosen clk phase
    base_period = svc_period;
    @(posedge svc_clk);
    stretch = target - ($realtime - last_clk_rise) - real'(clear_lead + 1) * base_period;
    while (stretch < 0.0) begin
      stretch += clk_period;
    end
    while (stretch >= clk_period) begin
      stretch -= clk_period;
    end
    #0.1;
    svc_period = base_period + 2.0 * stretch;
    @(negedge svc_clk);
    #0.1;
    svc_period = base_period;
    @(posedge svc_clk);
    request_time = $realtime + real'(clear_lead) * base_period;

    // offer the request a quarter cycle after a clk edge, so the driver takes it at the next one
    send_time = request_time + (clk_period - target) + (real'(offset) - 0.75) * clk_period;
    if (send_time < $realtime + 0.1) begin
      fatal($sformatf("offset %0d lies before the start of the trial", offset));
    end

    fork
      begin
        repeat (clear_lead) @(posedge svc_clk);
        if ($realtime - last_clk_rise < target - 0.002 || $realtime - last_clk_rise > target + 0.002) begin
          fatal($sformatf("reg_req edge at clk phase %0.3f ns, expected %0.3f ns", $realtime - last_clk_rise, target));
        end
        reg_we <= 1'b1;
        reg_addr <= ADDR_ERRORS;
        reg_wdata <= $urandom;
        reg_req <= 1'b1;
        queue_access(1'b1, ADDR_ERRORS, 32'h0, 1'b0, '0, "", 1'b1);
        reg_finish(cleared);
      end
      begin
        #(send_time - $realtime);
        send(item);
      end
    join
    wait_idle("conversion next to a clear");
  endtask

  // Sweep a conversion with one corrected or one uncorrectable word against a clear. One conversion of each
  // kind ahead of every trial keeps both counts above 0, so a clear that lost to the count would show.
  // The error is counted before the clear (B) up to some offset and after it (A) from the next one on, and
  // that first A is the clk cycle in which the clear and the error meet.
  task automatic clear_error_sweep(input bit decimal, input int phase_index);
    logic [31:0] expected;
    logic [31:0] held;
    logic [31:0] cleared;
    logic [31:0] after;
    logic [31:0] counted;
    logic [31:0] alone;
    int          swept_word;
    int          other_word;
    int          first_after;
    real         target;
    string       kind;
    string       line;

    swept_word = decimal ? WORD_DECIMAL_ONE : WORD_BINARY_ONE;
    other_word = decimal ? WORD_BINARY_ONE : WORD_DECIMAL_ONE;
    if (decimal) begin
      kind = "uncorrectable";
    end else begin
      kind = "corrected";
    end
    target = (real'(phase_index) + 0.5) * clk_period / 8.0;
    first_after = clear_offset_last + 1;
    line = "";
    phase($sformatf("clear against one %s error in word %0d, offsets %0d to %0d, reg_req at clk phase %0.3f ns (B or A for the error counted before or after the clear)",
                    kind, swept_word, clear_offset_first, clear_offset_last, target));
    clear_errors(after);
    after = 32'h0;
    for (int offset = clear_offset_first; offset <= clear_offset_last; offset++) begin
      // count one error of each kind, the other kind last
      send(one_conversion(decimal, decimal));
      send(one_conversion(!decimal, !decimal));
      wait_idle("conversions ahead of the clear");
      expected = after;
      expected[7:0] = expected[7:0] + 8'd1;
      expected[15:8] = expected[15:8] + 8'd1;
      expected[26:16] = 11'(other_word);
      reg_read(ADDR_ERRORS, held);
      if (held !== expected) begin
        report_error($sformatf("ERRORS 0x%08h ahead of the clear at offset %0d, expected 0x%08h", held, offset,
                               expected));
      end

      clear_error_trial(one_conversion(decimal, decimal), offset, target, cleared);
      reg_read(ADDR_ERRORS, after);

      // the error counts exactly once, before the clear or after it
      counted = held + (decimal ? 32'h0000_0100 : 32'h0000_0001);
      counted[26:16] = 11'(swept_word);
      alone = errors_value(decimal ? 0 : 1, decimal ? 1 : 0, swept_word);
      if (cleared === counted && after === 32'h0) begin
        line = {line, " B"};
        if (first_after <= clear_offset_last) begin
          report_error($sformatf("%s error counted before the clear at offset %0d, but after it at offset %0d", kind,
                                 offset, first_after));
        end
      end else if (cleared === held && after === alone) begin
        line = {line, " A"};
        if (first_after > clear_offset_last) begin
          first_after = offset;
        end
      end else begin
        line = {line, " ?"};
        report_error($sformatf("%s error at offset %0d: the clear returned 0x%08h and ERRORS then read 0x%08h, expected 0x%08h and 0 or 0x%08h and 0x%08h",
                               kind, offset, cleared, after, counted, held, alone));
      end
    end
    $display("PHASE %s error against the clear:%s", kind, line);
    if (first_after == clear_offset_first || first_after > clear_offset_last) begin
      report_error($sformatf("the %s sweep did not cross the clk cycle of the clear", kind));
    end else begin
      phase($sformatf("%s error and clear in the same clk cycle at offset %0d", kind, first_after));
    end
  endtask

  // Clear ERRORS again and again while conversions count two errors each, about every 16 clk cycles.
  task automatic clear_during_errors();
    int          corrected_sent;
    int          uncorrectable_sent;
    int          corrected_returned;
    int          uncorrectable_returned;
    int          clears;
    bit          decimal;
    bit          converting;
    logic [31:0] cleared;

    store_entry(ENTRY_DECIMAL_ONE, 2, 2);
    store_entry(ENTRY_BINARY_ONE, 1, 1);
    clear_errors(cleared);
    corrected_sent = 0;
    uncorrectable_sent = 0;
    for (int n = 0; n < 160; n++) begin
      decimal = 1'($urandom);
      send(one_conversion(decimal, decimal));
      if (decimal) begin
        uncorrectable_sent += 2;
      end else begin
        corrected_sent += 2;
      end
    end
    phase($sformatf("clears while 160 conversions count %0d corrected and %0d uncorrectable errors", corrected_sent,
                    uncorrectable_sent));

    corrected_returned = 0;
    uncorrectable_returned = 0;
    clears = 0;
    converting = 1'b1;
    fork
      begin
        wait_idle("conversions under clears");
        converting = 1'b0;
      end
      begin
        while (converting) begin
          clear_errors(cleared);
          clears++;
          if (cleared[31:27] !== 5'd0 || cleared[7:0] === 8'hFF || cleared[15:8] === 8'hFF
              || (cleared[15:0] === 16'h0 && cleared[26:16] !== 11'd0)
              || (cleared[15:0] !== 16'h0 && !error_word(int'(cleared[26:16])))) begin
            report_error($sformatf("clear %0d returned 0x%08h", clears, cleared));
          end
          corrected_returned += int'(cleared[7:0]);
          uncorrectable_returned += int'(cleared[15:8]);
          repeat ($urandom_range(6)) @(posedge svc_clk);
        end
      end
    join

    // the counts left after the last clear
    reg_read(ADDR_ERRORS, cleared);
    corrected_returned += int'(cleared[7:0]);
    uncorrectable_returned += int'(cleared[15:8]);
    phase($sformatf("%0d clears and a read returned %0d corrected and %0d uncorrectable errors", clears,
                    corrected_returned, uncorrectable_returned));
    if (corrected_returned != corrected_sent || uncorrectable_returned != uncorrectable_sent) begin
      report_error($sformatf("clears returned %0d corrected and %0d uncorrectable errors of %0d and %0d counted",
                             corrected_returned, uncorrectable_returned, corrected_sent, uncorrectable_sent));
    end
  endtask

  // Read ERRORS, clear it and compare the two, then read 0.
  task automatic clear_counted(input string what);
    logic [31:0] held;
    logic [31:0] cleared;
    reg_read(ADDR_ERRORS, held);
    clear_errors(cleared);
    if (cleared !== held) begin
      report_error($sformatf("%s: ERRORS write returned 0x%08h, ERRORS read 0x%08h before it", what, cleared, held));
    end
    reg_expect(ADDR_ERRORS, 32'h0, $sformatf("%s: ERRORS after the clear", what));
  endtask

  // Reads that meet rst_n first, then the ERRORS clear.
  task automatic test_errors_clear();
    test_reset_read();

    // identification
    phase("ID of revision 3");
    reg_expect(ADDR_ID, ID_REVISION_3, "ID");

    // clears that meet rst_n, with one error of each kind counted before each
    for (int n = 0; n < read_length_count; n++) begin
      clear_counted("clear ahead of the sweep");
      ack_watch = 1'b1;
      reset_read_sweep(ADDR_ERRORS, 1'b1, "ERRORS", read_lengths[n]);
      ack_watch = 1'b0;
    end
    phase("clear after the sweeps");
    clear_counted("clear after the sweeps");

    clear_counts();

    // one error word in each entry for the same-cycle sweeps
    store_entry(ENTRY_BINARY_ONE, 1, 0);
    store_entry(ENTRY_DECIMAL_ONE, 2, 0);
    clear_error_sweep(1'b0, 2);
    clear_error_sweep(1'b1, 6);

    clear_during_errors();
    expect_status(32'h0, "after the clears");
  endtask

  // ---------------------------------------------------------------------
  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.176;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test_name == "workload") begin
      svc_period = 5.0;
    end
    if (test_name == "svc_reset" || test_name == "power_on") begin
      svc_period = 5.0;
    end
    if (test_name == "errors_clear") begin
      svc_period = 5.0;
    end
    foreach (entry_used[i]) begin
      entry_used[i] = 1'b0;
    end
    build_hsiao();
    $display("PHASE test %s, clk %0.3f ns, svc_clk %0.3f ns, seed %0d", test_name, clk_period, svc_period, seed);
    read_table();
    clocks_on = 1'b1;

    if (!(test_name inside {"directed", "random", "recheck", "ecc", "regmap", "power_on", "core_reset", "svc_reset", "backpressure", "full_table", "workload", "errors_clear"})) begin
      fatal($sformatf("unknown test '%s'", test_name));
    end
    test_started = 1'b1;
  end

  // Each run has its own process, which keeps the code that Verilator generates for each one small.

  initial begin
    wait (test_started);
    if (test_name == "directed") begin
      start_watchdog(2.5e5);
      test_file("specials.hex", 1'b1);
      test_file("directed.hex", 1'b1);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      start_watchdog(2.0e5);
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "recheck") begin
      start_watchdog(1.5e5);
      test_file("recheck.hex", 1'b0);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ecc") begin
      start_watchdog(0.5e5);
      test_ecc();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "regmap") begin
      start_watchdog(0.5e5);
      test_regmap();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "power_on") begin
      start_watchdog(1.0e5);
      test_power_on();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      start_watchdog(1.0e5);
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "svc_reset") begin
      start_watchdog(1.0e5);
      test_svc_reset();
      test_svc_reset_edge();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      start_watchdog(1.5e5);
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "full_table") begin
      start_watchdog(3.0e5);
      test_full_table();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      start_watchdog(1.0e5);
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "errors_clear") begin
      start_watchdog(5.0e5);
      test_errors_clear();
      finish_run();
    end
  end

endmodule
