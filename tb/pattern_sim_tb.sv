`timescale 1ns / 1ps

module pattern_sim_tb;

  localparam int CHAINS = 16;
  localparam int DATA_INPUTS = 91;
  localparam int DATA_OUTPUTS = 146;
  localparam int REPORTED = 40;

`ifdef LUMBINI_SYNC_N64
  localparam string DESIGN = "lumbini_sync_n64";
`else
  localparam string DESIGN = "lumbini_sync";
`endif

  typedef struct {
    int    number;
    string kind;
    string reset_port;
    string load [CHAINS];
    string unload [CHAINS];
    string pi;
    string po;
  } pattern_t;

  logic                    test_clock = 1'b0;
  logic                    scan_en = 1'b1;
  logic                    scan_mode = 1'b1;
  logic                    rst_n = 1'b1;
  logic                    axil_rst_n = 1'b1;
  logic [CHAINS-1:0]       scan_in = '0;
  wire  [CHAINS-1:0]       scan_out;
  logic [DATA_INPUTS-1:0]  data_in = '0;
  wire  [DATA_OUTPUTS-1:0] data_out;
  int                      fault_select = 0;

  string input_names [$];
  string output_names [$];

`ifdef LUMBINI_SYNC_N64
  lumbini_sync_n64 dut (
`else
  lumbini_sync dut (
`endif
    .clk(test_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(data_in[23:0]),
    .s_axis_tvalid(data_in[24]),
    .s_axis_tready(data_out[0]),
    .m_axis_tdata(data_out[32:1]),
    .m_axis_tvalid(data_out[33]),
    .m_axis_tready(data_in[25]),
    .m_axis_tuser(data_out[39:34]),
    .m_axis_tlast(data_out[40]),
    .est_valid(data_out[41]),
    .est_timing(data_out[65:42]),
    .est_cfo(data_out[81:66]),
    .est_metric(data_out[99:82]),
    .est_tag(data_out[103:100]),
    .axil_clk(test_clock),
    .axil_rst_n(axil_rst_n),
    .s_axil_awaddr(data_in[37:26]),
    .s_axil_awvalid(data_in[38]),
    .s_axil_awready(data_out[104]),
    .s_axil_wdata(data_in[70:39]),
    .s_axil_wstrb(data_in[74:71]),
    .s_axil_wvalid(data_in[75]),
    .s_axil_wready(data_out[105]),
    .s_axil_bresp(data_out[107:106]),
    .s_axil_bvalid(data_out[108]),
    .s_axil_bready(data_in[76]),
    .s_axil_araddr(data_in[88:77]),
    .s_axil_arvalid(data_in[89]),
    .s_axil_arready(data_out[109]),
    .s_axil_rdata(data_out[141:110]),
    .s_axil_rresp(data_out[143:142]),
    .s_axil_rvalid(data_out[144]),
    .s_axil_rready(data_in[90]),
`ifdef FAULT_INJECTION
    .fault_select(fault_select),
`endif
    .irq(data_out[145])
  );

  // port bit names in the order of the connections above
  function automatic void add_port(ref string names [$], input string port, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      names.push_back(width == 1 ? port : $sformatf("%s[%0d]", port, bit_index));
  endfunction

  function automatic void name_ports();
    add_port(input_names, "s_axis_tdata", 24);
    add_port(input_names, "s_axis_tvalid", 1);
    add_port(input_names, "m_axis_tready", 1);
    add_port(input_names, "s_axil_awaddr", 12);
    add_port(input_names, "s_axil_awvalid", 1);
    add_port(input_names, "s_axil_wdata", 32);
    add_port(input_names, "s_axil_wstrb", 4);
    add_port(input_names, "s_axil_wvalid", 1);
    add_port(input_names, "s_axil_bready", 1);
    add_port(input_names, "s_axil_araddr", 12);
    add_port(input_names, "s_axil_arvalid", 1);
    add_port(input_names, "s_axil_rready", 1);
    add_port(output_names, "s_axis_tready", 1);
    add_port(output_names, "m_axis_tdata", 32);
    add_port(output_names, "m_axis_tvalid", 1);
    add_port(output_names, "m_axis_tuser", 6);
    add_port(output_names, "m_axis_tlast", 1);
    add_port(output_names, "est_valid", 1);
    add_port(output_names, "est_timing", 24);
    add_port(output_names, "est_cfo", 16);
    add_port(output_names, "est_metric", 18);
    add_port(output_names, "est_tag", 4);
    add_port(output_names, "s_axil_awready", 1);
    add_port(output_names, "s_axil_wready", 1);
    add_port(output_names, "s_axil_bresp", 2);
    add_port(output_names, "s_axil_bvalid", 1);
    add_port(output_names, "s_axil_arready", 1);
    add_port(output_names, "s_axil_rdata", 32);
    add_port(output_names, "s_axil_rresp", 2);
    add_port(output_names, "s_axil_rvalid", 1);
    add_port(output_names, "irq", 1);
    if (input_names.size() != DATA_INPUTS || output_names.size() != DATA_OUTPUTS)
      $fatal(1, "port tables of %0d inputs and %0d outputs", input_names.size(), output_names.size());
  endfunction

  // header of the pattern file
  int    chain_length [CHAINS];
  string cell_name [CHAINS][$];
  int    input_bit [$];
  int    output_bit [$];
  int    longest = 0;

  // run options and counts
  int     first_pattern = 0;
  int     last_pattern = -1;
  bit     exact_unknowns = 0;
  longint unload_compared = 0;
  longint unload_masked = 0;
  longint outputs_compared = 0;
  longint outputs_masked = 0;
  longint mismatches = 0;
  longint masked_known = 0;
  longint unmasked_unknown = 0;
  int     patterns_run = 0;
  int     pattern_file;
  int     line_number = 0;
  string  file_name;

  function automatic void file_error(string message);
    $fatal(1, "%s line %0d: %s", file_name, line_number, message);
  endfunction

  function automatic bit next_line(output string line);
    string raw;
    while (1) begin
      if ($fgets(raw, pattern_file) == 0) return 0;
      line_number++;
      while (raw.len() > 0 && (raw.getc(raw.len() - 1) == "\n" || raw.getc(raw.len() - 1) == "\r"))
        raw = raw.substr(0, raw.len() - 2);
      if (raw.len() == 0 || raw.getc(0) == "#") continue;
      line = raw;
      return 1;
    end
  endfunction

  function automatic string first_word(string line);
    string word;
    if ($sscanf(line, "%s", word) != 1) return "";
    return word;
  endfunction

  function automatic void check_bits(string bits, int length, string allowed, string what);
    if (bits.len() != length) file_error($sformatf("%s has %0d characters, expected %0d", what, bits.len(), length));
    for (int index = 0; index < bits.len(); index++) begin
      bit ok = 0;
      for (int choice = 0; choice < allowed.len(); choice++)
        if (bits.getc(index) == allowed.getc(choice)) ok = 1;
      if (!ok) file_error($sformatf("%s holds '%s' at %0d", what, bits.substr(index, index), index));
    end
  endfunction

  // The header runs up to the first pattern line, which is handed back.
  function automatic string read_header();
    string line;
    string word;
    string text;
    string other;
    int    number;
    int    value;
    int    chain;
    int    position;
    bit    found;
    int    chains_seen = 0;
    while (next_line(line)) begin
      word = first_word(line);
      if (word == "pattern") begin
        for (int index = 0; index < CHAINS; index++)
          if (cell_name[index].size() != chain_length[index] || chain_length[index] == 0)
            file_error($sformatf("chain %0d: %0d cells of %0d", index, cell_name[index].size(), chain_length[index]));
        return line;
      end
      if (word == "format") begin
        if ($sscanf(line, "format %s %d", text, value) != 2 || text != "lumbini_sync_patterns" || value != 1)
          file_error("unknown format");
      end else if (word == "design") begin
        if ($sscanf(line, "design %s", text) != 1 || text != DESIGN)
          file_error($sformatf("patterns of %s, not %s", text, DESIGN));
      end else if (word == "chains") begin
        if ($sscanf(line, "chains %d", value) != 1 || value != CHAINS) file_error("chain count");
      end else if (word == "chain") begin
        if ($sscanf(line, "chain %d %d %s %s", chain, value, text, other) != 4 || chain < 0 || chain >= CHAINS ||
            text != $sformatf("scan_in[%0d]", chain) || other != $sformatf("scan_out[%0d]", chain) || value < 1)
          file_error("chain line");
        chain_length[chain] = value;
        if (value > longest) longest = value;
        chains_seen++;
      end else if (word == "cell") begin
        if ($sscanf(line, "cell %d %d %s", chain, position, text) != 3 || chain < 0 || chain >= CHAINS ||
            position != cell_name[chain].size())
          file_error("cell line out of order");
        cell_name[chain].push_back(text);
      end else if (word == "input" || word == "output") begin
        if ($sscanf(line, "%s %d %s", other, number, text) != 3) file_error("port line");
        found = 0;
        if (word == "input") begin
          if (number != input_bit.size()) file_error("input out of order");
          foreach (input_names[index])
            if (input_names[index] == text) begin
              input_bit.push_back(index);
              found = 1;
            end
        end else begin
          if (number != output_bit.size()) file_error("output out of order");
          foreach (output_names[index])
            if (output_names[index] == text) begin
              output_bit.push_back(index);
              found = 1;
            end
        end
        if (!found) file_error($sformatf("no data %s %s", word, text));
      end else if (word == "hold") begin
        if ($sscanf(line, "hold %s %d", text, value) != 2) file_error("hold line");
        if (!((text == "scan_mode" || text == "rst_n" || text == "axil_rst_n") && value == 1))
          file_error($sformatf("hold %s %0d is not the protocol's", text, value));
      end else begin
        file_error($sformatf("unknown record %s", word));
      end
    end
    file_error("no pattern");
    return "";
  endfunction

  // one pattern from its pattern line to its end line; the next pattern line, if any, is handed back
  function automatic bit read_pattern(input string header, output pattern_t pattern, output string following);
    string line;
    string word;
    string bits;
    int    chain;
    int    count;
    bit    loaded [CHAINS];
    bit    unloaded [CHAINS];
    count = $sscanf(header, "pattern %d %s %s", pattern.number, pattern.kind, pattern.reset_port);
    if (count < 2) file_error("pattern line");
    if (pattern.kind == "reset") begin
      if (count != 3 || !(pattern.reset_port == "rst_n" || pattern.reset_port == "axil_rst_n"))
        file_error("reset pattern without a reset port");
    end else if (count != 2 || !(pattern.kind == "flush" || pattern.kind == "capture")) begin
      file_error($sformatf("pattern kind %s", pattern.kind));
    end
    pattern.pi = "";
    pattern.po = "";
    while (1) begin
      if (!next_line(line)) file_error("file ends inside a pattern");
      word = first_word(line);
      if (word == "end") break;
      if (word == "load" || word == "unload") begin
        if ($sscanf(line, "%s %d %s", word, chain, bits) != 3 || chain < 0 || chain >= CHAINS)
          file_error("chain data line");
        if (word == "load") begin
          if (loaded[chain]) file_error("second load");
          check_bits(bits, chain_length[chain], "01", "load");
          pattern.load[chain] = bits;
          loaded[chain] = 1;
        end else begin
          if (unloaded[chain]) file_error("second unload");
          check_bits(bits, chain_length[chain], "01X", "unload");
          pattern.unload[chain] = bits;
          unloaded[chain] = 1;
        end
      end else if (word == "pi" || word == "po") begin
        if (pattern.kind != "capture") file_error($sformatf("%s in a %s pattern", word, pattern.kind));
        if ($sscanf(line, "%s %s", word, bits) != 2) file_error("data line");
        if (word == "pi") begin
          check_bits(bits, input_bit.size(), "01", "pi");
          pattern.pi = bits;
        end else begin
          check_bits(bits, output_bit.size(), "01X", "po");
          pattern.po = bits;
        end
      end else begin
        file_error($sformatf("unknown record %s", word));
      end
    end
    for (int index = 0; index < CHAINS; index++)
      if (!loaded[index] || !unloaded[index]) file_error($sformatf("pattern %0d lacks chain %0d", pattern.number, index));
    if (pattern.kind == "capture" && (pattern.pi.len() == 0 || pattern.po.len() == 0))
      file_error("capture pattern without pi or po");
    following = "";
    return next_line(following);
  endfunction

  // comparisons: a masked expectation is X, and in four-state runs must come out unknown
  function automatic void compare(string expected, logic observed, int pattern_number, string where);
    bit unknown = $isunknown(observed);
    bit is_output = where.substr(0, 5) == "output";
    if (expected == "X") begin
      if (is_output) outputs_masked++;
      else unload_masked++;
      if (exact_unknowns && !unknown) begin
        masked_known++;
        if (masked_known <= REPORTED)
          $display("MASKED KNOWN pattern %0d %s: masked, simulated %b", pattern_number, where, observed);
      end
      return;
    end
    if (is_output) outputs_compared++;
    else unload_compared++;
    if (unknown) begin
      unmasked_unknown++;
      if (unmasked_unknown <= REPORTED)
        $display("UNMASKED UNKNOWN pattern %0d %s: expected %s, simulated %b", pattern_number, where, expected, observed);
    end else if ((expected == "1") != observed) begin
      mismatches++;
      if (mismatches <= REPORTED)
        $display("MISMATCH pattern %0d %s: expected %s, simulated %b", pattern_number, where, expected, observed);
    end
  endfunction

  // One tester period from just after an edge: scan_in and scan_en applied 5 ns in, the clock low from 20 ns,
  // scan_out strobed at 35 ns against the previous pattern's unload, and a shift edge at 40 ns.
  pattern_t previous;
  pattern_t current;

  task automatic shift_period(int cycle, bit loading, bit unloading);
    #5;
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int offset = longest - chain_length[chain];
      scan_in[chain] = loading && cycle >= offset ? current.load[chain].getc(longest - 1 - cycle) == "1" : 1'b0;
    end
    #15;
    test_clock = 1'b0;
    #15;
    if (unloading)
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle < chain_length[chain]) begin
          int position = chain_length[chain] - 1 - cycle;
          compare(previous.unload[chain].substr(position, position), scan_out[chain], previous.number,
                  $sformatf("chain %0d position %0d instance %s", chain, position, cell_name[chain][position]));
        end
    #5;
    test_clock = 1'b1;
  endtask

  // data inputs and the fall of scan_en 5 ns after the last shift edge, outputs strobed at 35 ns, capture at 40 ns
  task automatic capture_period();
    #5;
    for (int index = 0; index < input_bit.size(); index++) data_in[input_bit[index]] = current.pi.getc(index) == "1";
    scan_en = 1'b0;
    #15;
    test_clock = 1'b0;
    #15;
    for (int index = 0; index < output_bit.size(); index++)
      compare(current.po.substr(index, index), data_out[output_bit[index]], current.number,
              $sformatf("output %0d %s", index, output_names[output_bit[index]]));
    #5;
    test_clock = 1'b1;
  endtask

  // the clocks stopped from the last shift edge, one dead period, the reset low for one period, one dead period
  task automatic reset_periods(string port);
    #20;
    test_clock = 1'b0;
    #25;
    if (port == "rst_n") rst_n = 1'b0;
    else axil_rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    #35;
  endtask

  initial begin
    string    header;
    string    following;
    bit       more;
    bit       have_previous;
    int       file_index;

    have_previous = 0;
    file_index = 0;
    name_ports();
    if (!$value$plusargs("patterns=%s", file_name)) $fatal(1, "no +patterns");
    void'($value$plusargs("first=%d", first_pattern));
    void'($value$plusargs("last=%d", last_pattern));
    void'($value$plusargs("fault=%d", fault_select));
    exact_unknowns = $test$plusargs("exact_unknowns");
    pattern_file = $fopen(file_name, "r");
    if (pattern_file == 0) $fatal(1, "cannot read %s", file_name);
    header = read_header();
    more = 1;
    while (more) begin
      more = read_pattern(header, current, following);
      header = following;
      if (current.number != file_index) file_error($sformatf("pattern %0d out of order", current.number));
      file_index++;
      if (current.number < first_pattern) continue;
      if (last_pattern >= 0 && current.number > last_pattern) break;

      // load this pattern while the previous one unloads
      for (int cycle = 0; cycle < longest; cycle++)
        shift_period(cycle, 1'b1, have_previous);
      if (current.kind == "capture") capture_period();
      else if (current.kind == "reset") reset_periods(current.reset_port);
      previous = current;
      have_previous = 1;
      patterns_run++;
    end
    if (have_previous)
      for (int cycle = 0; cycle < longest; cycle++)
        shift_period(cycle, 1'b0, 1'b1);
    $fclose(pattern_file);

    $display("PATTERN SIM patterns %0d first %0d fault %0d unload compared %0d masked %0d outputs compared %0d masked %0d",
             patterns_run, first_pattern, fault_select, unload_compared, unload_masked, outputs_compared,
             outputs_masked);
    if (exact_unknowns)
      $display("PATTERN SIM unknowns: %0d masked but known, %0d unmasked but unknown", masked_known, unmasked_unknown);
    if (patterns_run == 0) $display("PATTERN SIM FAIL no pattern in the range");
    else if (mismatches != 0 || unmasked_unknown != 0 || masked_known != 0)
      $display("PATTERN SIM FAIL %0d mismatches", mismatches);
    else $display("PATTERN SIM PASS");
    $finish;
  end

endmodule
