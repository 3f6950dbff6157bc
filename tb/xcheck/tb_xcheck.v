// Four-state run of the card from reset through bring-up and traffic
`timescale 1ns/1ps

module tb_xcheck;

  parameter MAX_CYCLES = 65536;
  parameter MAX_CONFIG = 32768;
  parameter MAX_BUSRUN = 1024;

  localparam real CROSSING = 25.0;
  localparam real CYCLE = 25.0 / 3.0;
  localparam real BIT = 25.0 / 12.0;
  localparam real CLK40_START = 5.0;
  localparam real SAMPLE = 1.7;
  localparam real ACK_TIMEOUT = 20000.0;
  localparam real READY_LIMIT = 500000.0;
  localparam real TAP_SETTLE = 16 * 5500.0;

  localparam [15:0] GLOBAL_STATUS = 16'h0003;
  localparam [15:0] CORE_CTRL = 16'h0100;
  localparam [15:0] DELAY_TAP_0 = 16'h0180;
  localparam [15:0] EYE_STATUS_0 = 16'h01A0;
  localparam [15:0] EYE_CTRL = 16'h01C0;
  localparam [15:0] MEM_SELECT = 16'h0140;
  localparam [15:0] MEM_ADDR = 16'h0141;
  localparam [15:0] MEM_DATA = 16'h0143;
  localparam [15:0] LANE_LOCK_LO = 16'h0108;
  localparam [15:0] LANE_LOCK_HI = 16'h0109;

  reg         clk40_p = 1'b0;
  reg         clk50 = 1'b0;
  reg         rst_n = 1'b0;
  reg  [31:0] rx_p = 32'b0;
  wire [5:0]  tx_p;
  wire [15:0] bus_ad;
  reg  [15:0] bus_out = 16'h0000;
  reg         bus_oe = 1'b0;
  reg         bus_ale = 1'b0;
  reg         bus_rnw = 1'b1;
  reg         bus_stb_n = 1'b1;
  wire        bus_ack_n;
  wire        bus_err_n;
  reg         ttc_l1a = 1'b0;
  reg         ttc_cmd = 1'b0;
  reg  [4:0]  ga = 5'd0;
  wire        busy;
  wire [3:0]  led;
  wire        flash_cs_n;
  wire        flash_mosi;
  wire        reload_n;

  assign bus_ad = bus_oe ? bus_out : 16'bz;

  // The backplane holds the idle bus high, the board holds PROGRAMN high
  pullup bus_pull [15:0] (bus_ad);
  pullup (reload_n);

  avocado_top dut (
    .clk40_p(clk40_p), .clk50(clk50), .rst_n(rst_n),
    .rx_p(rx_p), .tx_p(tx_p),
    .bus_ad(bus_ad), .bus_ale(bus_ale), .bus_rnw(bus_rnw), .bus_stb_n(bus_stb_n),
    .bus_ack_n(bus_ack_n), .bus_err_n(bus_err_n),
    .ttc_l1a(ttc_l1a), .ttc_cmd(ttc_cmd), .ga(ga),
    .busy(busy), .led(led),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b1),
    .reload_n(reload_n)
  );

  // Clocks
  initial begin
    #(CLK40_START);
    forever begin
      clk40_p = 1'b1;
      #(CROSSING / 2.0);
      clk40_p = 1'b0;
      #(CROSSING / 2.0);
    end
  end

  initial begin
    #3.3;
    forever #10 clk50 = ~clk50;
  end

  // Verdict
  integer samples = 0;
  integer unknown = 0;
  integer bus_passed = 0;
  integer bus_failed = 0;
  integer frames_sent = 0;
  integer frames_failed = 0;
  integer frames_compared = 0;
  integer frames_differ = 0;
  reg     timeline_done = 1'b0;
  reg     host_done = 1'b0;

  task finish_run(input [8*80-1:0] reason);
    begin
      if (reason != "") $display("ERROR: %0s at %0.1f ns", reason, $realtime);
      $display("bus accesses: %0d passed, %0d failed", bus_passed, bus_failed);
      $display("output frames: %0d sent, %0d failed their check", frames_sent, frames_failed);
      $display("checked frames: %0d compared with the model, %0d differ", frames_compared, frames_differ);
      $display("%0d samples, %0d with an unknown control output", samples, unknown);
      if (reason != "" || unknown != 0 || samples == 0 || bus_failed != 0 || frames_failed != 0 ||
          frames_sent == 0 || frames_differ != 0 || frames_compared == 0)
        $fatal(1);
      $display("xcheck passed");
      $finish;
    end
  endtask

  task automatic wait_until(input real target);
    begin
      if (target > $realtime) #(target - $realtime);
    end
  endtask

  // Vectors
  reg [8*400-1:0] vec_dir;
  reg [8*480-1:0] path;
  reg [31:0]  meta [0:5];
  reg [51:0]  config_mem [0:MAX_CONFIG-1];
  reg [75:0]  busrun_mem [0:MAX_BUSRUN-1];
  reg [3:0]   ttc_mem [0:MAX_CYCLES/3];
  reg [127:0] lanes_mem [0:MAX_CYCLES-1];
  reg [15:0]  skew_mem [0:31];
  reg [31:0]  expect_mem [0:MAX_CYCLES-1];
  integer     ncyc, ncross, nconfig, nbusrun, max_skew;
  reg         vectors_loaded = 1'b0;

  // Accesses of the configuration set apart: the manual taps, written first,
  // and the table and shadow bank words that sit in block RAM, preloaded
  reg [6:0]   manual_tap [0:31];
  reg [31:0]  manual_lane;
  reg [9:0]   table_word [0:18431];
  reg [15:0]  shadow_word [0:1023];
  reg         set_apart [0:MAX_CONFIG-1];
  integer     config_accesses;

  task open_vector(input [8*32-1:0] name);
    integer fd;
    begin
      $sformat(path, "%0s/%0s", vec_dir, name);
      fd = $fopen(path, "r");
      if (fd == 0) finish_run("vector file missing");
      $fclose(fd);
    end
  endtask

  initial begin : load
    integer i;
    if (!$value$plusargs("vec=%s", vec_dir)) finish_run("no +vec=DIR given");
    open_vector("meta.hex");
    $readmemh(path, meta, 0, 5);
    ncyc = meta[0];
    nconfig = meta[1];
    ga = meta[3][4:0];
    nbusrun = meta[4];
    ncross = ncyc / 3;
    if (ncyc <= 0 || ncyc > MAX_CYCLES || nconfig > MAX_CONFIG || nbusrun > MAX_BUSRUN)
      finish_run("meta.hex out of range");
    if (nconfig > 0) begin
      open_vector("config.hex");
      $readmemh(path, config_mem, 0, nconfig - 1);
    end
    if (nbusrun > 0) begin
      open_vector("busrun.hex");
      $readmemh(path, busrun_mem, 0, nbusrun - 1);
    end
    open_vector("ttc.hex");
    $readmemh(path, ttc_mem, 0, ncross - 1);
    open_vector("lanes.hex");
    $readmemh(path, lanes_mem, 0, ncyc - 1);
    open_vector("skew.hex");
    $readmemh(path, skew_mem, 0, 31);

    // Bits 31:30 are never set by the generator and mark a short file
    for (i = 0; i < ncyc; i = i + 1) expect_mem[i] = 32'hC000_0000;
    open_vector("expect.hex");
    $readmemh(path, expect_mem, 0, ncyc - 1);
    if (expect_mem[ncyc - 1][31:30] !== 2'b00) finish_run("expect.hex is shorter than meta.hex says");

    max_skew = 0;
    for (i = 0; i < 32; i = i + 1)
      if (skew_mem[i] > max_skew) max_skew = skew_mem[i];
    split_config;
    vectors_loaded = 1'b1;
  end

  task split_config;
    integer i, select, word;
    reg [3:0] op;
    reg [15:0] addr, data;
    begin
      manual_lane = 32'b0;
      for (i = 0; i < 32; i = i + 1) manual_tap[i] = 7'd0;
      for (i = 0; i < 18432; i = i + 1) table_word[i] = 10'd0;
      for (i = 0; i < 1024; i = i + 1) shadow_word[i] = 16'd0;
      select = 0;
      word = 0;
      config_accesses = 0;
      for (i = 0; i < nconfig; i = i + 1) begin
        {op, addr, data} = config_mem[i][51:16];
        set_apart[i] = 1'b0;
        if (op == 4'd1 && addr == MEM_SELECT) select = data;
        if (op == 4'd1 && addr == MEM_ADDR) word = data;
        if (op == 4'd1 && addr >= DELAY_TAP_0 && addr < DELAY_TAP_0 + 16'd32) begin
          manual_lane[addr - DELAY_TAP_0] = 1'b1;
          manual_tap[addr - DELAY_TAP_0] = data[6:0];
          set_apart[i] = 1'b1;
        end
        if (addr == MEM_DATA) begin
          // Root words 0 and 1 of a tree and the bank words from 1024 are
          // registers, so they still go over the bus
          if (op == 4'd1 && select == 0 && word < 18432) begin
            table_word[word] = data[9:0];
            set_apart[i] = 1'b1;
          end else if (op == 4'd1 && select == 1 && word < 1024 && word % 64 >= 2) begin
            shadow_word[word] = data;
            set_apart[i] = 1'b1;
          end else if (op == 4'd1 && select == 1 && word < 1024) begin
            shadow_word[word] = data;
          end
          if (op != 4'd3 && op != 4'd4) word = word + 1;
        end
        if (!set_apart[i]) config_accesses = config_accesses + 1;
      end
    end
  endtask

  // Block RAM contents as the loads of the configuration leave them. The
  // device reads 0 from a word never written, and so does the preload.

  genvar column, depth, scorer, tree;
  generate
    for (column = 0; column < 6; column = column + 1) begin : table_column
      for (depth = 0; depth < 4; depth = depth + 1) begin : table_depth
        initial begin : preload
          integer row, code;
          wait (vectors_loaded);
          for (row = 0; row < 12; row = row + 1)
            for (code = 0; code < 64; code = code + 1)
              dut.u_decode.g_column[column].g_depth[depth].u_table.table_mem[64 * row + code] =
                table_word[64 * (4 * (6 * row + column) + depth) + code];
        end
      end
    end

    for (scorer = 0; scorer < 6; scorer = scorer + 1) begin : bank_scorer
      for (tree = 0; tree < 16; tree = tree + 1) begin : bank_tree
        initial begin : preload
          integer w;
          reg [15:0] value;
          wait (vectors_loaded);
          for (w = 0; w < 64; w = w + 1) begin
            value = shadow_word[64 * tree + w];
            if (w == 1) value = {8'd0, value[7:0]};
            else if (w == 0 || w >= 32) value = {4'd0, value[11:0]};
            dut.g_scorer[scorer].u_scorer.tree[tree].pipe.nodes[w] = 16'd0;
            dut.g_scorer[scorer].u_scorer.tree[tree].pipe.nodes[64 + w] = value;
          end
          for (w = 0; w < 16; w = w + 1) begin
            dut.g_scorer[scorer].u_scorer.tree[tree].pipe.even_bank0[w] = 12'd0;
            dut.g_scorer[scorer].u_scorer.tree[tree].pipe.odd_bank0[w] = 12'd0;
            dut.g_scorer[scorer].u_scorer.tree[tree].pipe.even_bank1[w] = shadow_word[64 * tree + 32 + 2 * w][11:0];
            dut.g_scorer[scorer].u_scorer.tree[tree].pipe.odd_bank1[w] = shadow_word[64 * tree + 33 + 2 * w][11:0];
          end
        end
      end
    end
  endgenerate

  // Control outputs, sampled off the clock grid from the release of rst_n
  wire [14:0] control = {bus_ack_n, bus_err_n, busy, tx_p, led, flash_cs_n, reload_n};

  initial begin : sampler
    reg seen;
    wait (rst_n === 1'b1);
    forever begin
      #(SAMPLE);
      samples = samples + 1;
      seen = ^control === 1'bx || (!bus_oe && ^bus_ad === 1'bx);
      if (seen) begin
        unknown = unknown + 1;
        if (unknown <= 20)
          $display("ERROR: unknown output at %0.1f ns: ack_n %b err_n %b busy %b tx %b led %b flash_cs_n %b reload_n %b bus_ad %b",
                   $realtime, bus_ack_n, bus_err_n, busy, tx_p, led, flash_cs_n, reload_n, bus_ad);
        $fflush;
      end
    end
  end

  // +force_x_ns=T drives busy unknown for 20 ns at T, to see the run fail
  initial begin : planted_unknown
    integer at;
    if ($value$plusargs("force_x_ns=%d", at)) begin
      #(at);
      force busy = 1'bx;
      #20;
      release busy;
    end
  end

  // Register bus host, with the standard timing of the card testbench
  reg        bus_ack_seen;
  reg        bus_err_seen;
  reg [15:0] bus_rdata;

  task bus_cycle(input rnw, input [15:0] addr, input [15:0] wdata);
    begin
      bus_out = addr;
      bus_oe = 1'b1;
      #5;
      bus_ale = 1'b1;
      #100;
      bus_ale = 1'b0;
      #20;
      bus_rnw = rnw;
      bus_oe = !rnw;
      bus_out = rnw ? 16'h0000 : wdata;
      #20;
      bus_stb_n = 1'b0;

      fork : acknowledge
        wait (bus_ack_n === 1'b0) disable acknowledge;
        #(ACK_TIMEOUT) disable acknowledge;
      join
      bus_ack_seen = bus_ack_n === 1'b0;
      #1;
      bus_err_seen = bus_err_n === 1'b0;
      bus_rdata = bus_ad;
      bus_stb_n = 1'b1;

      fork : release_wait
        wait (bus_ack_n === 1'b1 && bus_err_n === 1'b1) disable release_wait;
        #(ACK_TIMEOUT) disable release_wait;
      join
      if (bus_ack_n !== 1'b1 || bus_err_n !== 1'b1) bus_ack_seen = 1'b0;
      bus_oe = 1'b0;
      bus_rnw = 1'b1;
      #20;
    end
  endtask

  // op 1 write, 2 read and compare under the mask, 3 write expecting an
  // error, 4 read expecting an error, 5 read of either of two words, 6 read
  // of a value from data to mask, as in the card testbench
  task bus_op(input [3:0] op, input [15:0] addr, input [15:0] data, input [15:0] mask);
    reg ok;
    begin
      if (op == 4'd0 || op > 4'd6) finish_run("bus operation the four-state run does not play");
      bus_cycle(op == 2 || op == 4 || op == 5 || op == 6, addr, data);
      case (op)
        4'd1: ok = bus_ack_seen && !bus_err_seen;
        4'd2: ok = bus_ack_seen && !bus_err_seen && ((bus_rdata ^ data) & mask) === 16'h0000;
        4'd3, 4'd4: ok = bus_ack_seen && bus_err_seen;
        4'd5: ok = bus_ack_seen && !bus_err_seen && (bus_rdata === data || bus_rdata === mask);
        default: ok = bus_ack_seen && !bus_err_seen && bus_rdata >= data && bus_rdata <= mask;
      endcase
      if (ok) begin
        bus_passed = bus_passed + 1;
      end else begin
        bus_failed = bus_failed + 1;
        if (bus_failed <= 10)
          $display("ERROR: bus op %0d at 0x%04h, data 0x%04h mask 0x%04h: ack %b err %b read 0x%04h at %0.1f ns",
                   op, addr, data, mask, bus_ack_seen, bus_err_seen, bus_rdata, $realtime);
      end
    end
  endtask

  // Timeline of the vectors, from a bunch clock edge after the configuration
  real t0;
  reg  timeline_started = 1'b0;

  function real cycle_time(input integer c);
    cycle_time = t0 + c * CYCLE;
  endfunction

  initial begin : host
    integer i, lane, word, card_word;
    real released, taps_written;
    reg [31:0] lock;
    reg [3:0] op;
    reg [15:0] addr, data;
    wait (vectors_loaded);
    #200;
    rst_n = 1'b1;
    released = $realtime;
    #1000;

    // Core ready, then the registers with a stated reset value
    bus_cycle(1'b1, GLOBAL_STATUS, 16'h0000);
    while (!(bus_ack_seen && !bus_err_seen && bus_rdata[0] === 1'b1) && $realtime - released < READY_LIMIT) begin
      #500;
      bus_cycle(1'b1, GLOBAL_STATUS, 16'h0000);
    end
    if ($realtime - released >= READY_LIMIT) finish_run("core not ready after the release of rst_n");
    $display("core ready %0.1f us after the release of rst_n", ($realtime - released) / 1000.0);
    $fflush;
    bus_op(4'd2, CORE_CTRL, 16'h0000, 16'hFFFF);
    bus_op(4'd2, EYE_CTRL, 16'h0001, 16'hFFFF);

    // The registers of both banks are 0 after configuration, read through
    // the shadow (1) and active (2) selects. The bank memories are preloaded
    // and read later.
    for (i = 1; i <= 2; i = i + 1) begin
      bus_op(4'd1, MEM_SELECT, i[15:0], 16'h0000);
      bus_op(4'd1, MEM_ADDR, 16'd1024, 16'h0000);
      for (word = 0; word < 4; word = word + 1)
        bus_op(4'd2, MEM_DATA, 16'h0000, 16'hFFFF);
    end
    bus_op(4'd1, MEM_SELECT, 16'd0, 16'h0000);
    bus_op(4'd1, MEM_ADDR, 16'd0, 16'h0000);

    // The manual taps of the configuration go first. A dark lane hunts
    // between the search taps, and the engine of each side moves one lane at
    // a time, so the last lane can need 16 moves of 5.5 us to reach its tap.
    taps_written = $realtime;
    for (lane = 0; lane < 32; lane = lane + 1) begin
      bus_op(4'd2, DELAY_TAP_0 + lane[15:0], 16'h0000, 16'hFFFF);
      bus_op(4'd2, EYE_STATUS_0 + lane[15:0], 16'h0000, 16'hFFFF);
      if (manual_lane[lane]) begin
        bus_op(4'd1, DELAY_TAP_0 + lane[15:0], {9'd0, manual_tap[lane]}, 16'h0000);
        taps_written = $realtime;
      end
    end

    // The rest of the configuration. MEM_ADDR is written again where a
    // preloaded word would have advanced it.
    word = 0;
    card_word = 0;
    for (i = 0; i < nconfig; i = i + 1) begin
      {op, addr, data} = config_mem[i][51:16];
      if (op == 4'd1 && addr == MEM_ADDR) begin
        word = data;
        card_word = data;
      end
      if (!set_apart[i]) begin
        if (addr == MEM_DATA && card_word != word)
          bus_op(4'd1, MEM_ADDR, word[15:0], 16'h0000);
        bus_op(op, addr, data, config_mem[i][15:0]);
        if (addr == MEM_DATA && op != 4'd3 && op != 4'd4) card_word = word + 1;
        else if (addr == MEM_DATA) card_word = word;
      end
      if (addr == MEM_DATA && op != 4'd3 && op != 4'd4) word = word + 1;
    end
    $display("manual taps written by %0.1f us, configuration done at %0.1f us, %0d bus accesses failed",
             taps_written / 1000.0, $realtime / 1000.0, bus_failed);
    $fflush;
    wait_until(taps_written + TAP_SETTLE);

    // t0 is a bunch clock rising edge far enough ahead for the earliest lane
    t0 = CLK40_START + CROSSING * $ceil(($realtime + (max_skew + 8) * BIT - CLK40_START) / CROSSING);
    timeline_started = 1'b1;
    $display("traffic from %0.1f us", t0 / 1000.0);

    for (i = 0; i < nbusrun; i = i + 1) begin
      wait_until(cycle_time(busrun_mem[i][75:52]));
      bus_op(busrun_mem[i][51:48], busrun_mem[i][47:32], busrun_mem[i][31:16], busrun_mem[i][15:0]);
    end

    // Lock state near the end of the traffic, for the log
    wait_until(cycle_time(ncyc - 100));
    bus_cycle(1'b1, LANE_LOCK_LO, 16'h0000);
    lock[15:0] = bus_rdata;
    bus_cycle(1'b1, LANE_LOCK_HI, 16'h0000);
    lock[31:16] = bus_rdata;
    $display("lanes locked near the end of the traffic: 0x%08h", lock);
    host_done = 1'b1;
  end

  // Lanes at a quarter bit after the bit boundary, the timing line 2 ns
  // after the crossing, so that no input changes on a clock edge. The output
  // lanes are sampled in the middle of each bit.
  reg [71:0] line;
  integer    frame_phase;
  integer    first_checked;

  function [7:0] crc8(input [63:0] bits);
    integer i;
    reg feedback;
    begin
      crc8 = 8'hFF;
      for (i = 0; i < 64; i = i + 1) begin
        feedback = crc8[7] ^ bits[i];
        crc8 = {crc8[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
    end
  endfunction

  // The check byte goes out last bit first
  function good_line(input [71:0] bits);
    reg [7:0] check, sent;
    integer k;
    begin
      check = crc8(bits[63:0]);
      for (k = 0; k < 8; k = k + 1) sent[k] = check[7 - k];
      good_line = ^bits !== 1'bx && bits[71:64] === sent;
    end
  endfunction

  initial begin : lanes
    integer n, l, m, start, c, q;
    reg [3:0] nibble [0:5];
    reg [5:0] frame_checked, frame_bad;
    wait (timeline_started);
    frame_checked = 6'b0;
    frame_bad = 6'b0;

    // Frames leave at the phase of the model's first checked nibble
    first_checked = -1;
    for (n = 0; n < ncyc && first_checked < 0; n = n + 1)
      if (expect_mem[n][24]) first_checked = n;
    if (first_checked < 0) finish_run("no output frame in the vectors");
    frame_phase = first_checked % 18;

    for (n = -max_skew; n < 4 * (ncyc + 18); n = n + 1) begin
      wait_until(t0 + n * BIT + 0.521);
      for (l = 0; l < 32; l = l + 1) begin
        m = n + skew_mem[l];
        rx_p[l] = (m >= 0 && m < 4 * ncyc) ? lanes_mem[m / 4][4 * l + m % 4] : 1'b0;
      end

      // Header line of output lane 0, checked once it is whole
      wait_until(t0 + n * BIT + BIT / 2.0);
      if (n >= 0) begin
        // Every nibble the model checks, frame by frame on each lane
        c = n / 4;
        for (q = 0; q < 6; q = q + 1) nibble[q][n % 4] = tx_p[q];
        if (n % 4 == 3 && c < ncyc) begin
          if (c % 18 == frame_phase) begin
            frame_checked = 6'b0;
            frame_bad = 6'b0;
          end
          for (q = 0; q < 6; q = q + 1)
            if (expect_mem[c][24 + q]) begin
              frame_checked[q] = 1'b1;
              if (nibble[q] !== expect_mem[c][4 * q +: 4]) begin
                if (!frame_bad[q] && frames_differ < 10)
                  $display("ERROR: lane %0d nibble %0d of the frame at cycle %0d is %h, the model has %h",
                           q, (c + 18 - frame_phase) % 18, c - (c + 18 - frame_phase) % 18, nibble[q],
                           expect_mem[c][4 * q +: 4]);
                frame_bad[q] = 1'b1;
              end
            end
          if (c % 18 == (frame_phase + 17) % 18 || c == ncyc - 1)
            for (q = 0; q < 6; q = q + 1)
              if (frame_checked[q]) begin
                frames_compared = frames_compared + 1;
                if (frame_bad[q]) frames_differ = frames_differ + 1;
              end
        end

        line = {tx_p[0], line[71:1]};
        start = n - 71;
        if (start >= 0 && start % 4 == 0 && (start / 4) % 18 == frame_phase) begin
          if (good_line(line)) begin
            frames_sent = frames_sent + 1;
          end else if (start / 4 >= first_checked) begin
            frames_failed = frames_failed + 1;
            if (frames_failed <= 10)
              $display("ERROR: output frame at cycle %0d fails its check: %b", start / 4, line);
          end
        end
      end
    end
    timeline_done = 1'b1;
  end

  initial begin : ttc
    integer x;
    wait (timeline_started);
    for (x = 0; x < ncross; x = x + 1) begin
      wait_until(t0 + x * CROSSING + 2.0);
      ttc_cmd = ttc_mem[x][0];
      ttc_l1a = ttc_mem[x][1];
    end
    #(CROSSING);
    ttc_cmd = 1'b0;
    ttc_l1a = 1'b0;
  end

  // End of the run, or a time-out without a verdict
  initial begin : finish
    wait (timeline_done && host_done);
    finish_run("");
  end

  // Time-out in simulated time, five times the usual length of each access
  initial begin : watchdog
    integer accesses;
    wait (vectors_loaded);
    accesses = 98 + nbusrun + 2 * config_accesses;
    #(READY_LIMIT + TAP_SETTLE + accesses * 2000.0 + (ncyc + 36) * CYCLE + 1.0e5);
    finish_run("time-out");
  end

endmodule
