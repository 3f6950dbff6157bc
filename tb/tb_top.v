// Card-level testbench: plays model vectors at the pins of avocado_top
// The keyword set lets Verilator accept $fatal while the RTL is read as Verilog-2005
`include "tb/unit/spi_flash_model.v"
`begin_keywords "1800-2005"
`timescale 1ns/1ps

module tb_top;

  parameter MAX_CYCLES = 262144;
  parameter MAX_CONFIG = 32768;
  parameter MAX_BUSRUN = 4096;
  parameter RING = 256;
  parameter SEARCH = 8;

  localparam real CROSSING = 25.0;
  localparam real CYCLE = 25.0 / 3.0;
  localparam real BIT = 25.0 / 12.0;
  localparam real CLK40_START = 5.0;
  localparam real ACK_TIMEOUT = 20000.0;

  // Pins
  wire        clk40_p;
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
  wire        flash_miso;
  tri1        reload_n;

  assign bus_ad = bus_oe ? bus_out : 16'bz;

  // PROGRAMN pull-up of the board
  pullup (reload_n);

  avocado_top dut (
    .clk40_p(clk40_p), .clk50(clk50), .rst_n(rst_n),
    .rx_p(rx_p), .tx_p(tx_p),
    .bus_ad(bus_ad), .bus_ale(bus_ale), .bus_rnw(bus_rnw), .bus_stb_n(bus_stb_n),
    .bus_ack_n(bus_ack_n), .bus_err_n(bus_err_n),
    .ttc_l1a(ttc_l1a), .ttc_cmd(ttc_cmd), .ga(ga),
    .busy(busy), .led(led),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
    .reload_n(reload_n)
  );

  // Check counters
  integer frames_passed = 0;
  integer frames_failed = 0;
  integer bus_passed = 0;
  integer bus_failed = 0;
  integer reset_passed = 0;
  integer reset_failed = 0;
  integer other_failed = 0;
  integer detail_lines = 0;

  task summary_and_exit(input timed_out);
    integer passed, failed;
    begin
      receiver_summary;
      passed = frames_passed + bus_passed + reset_passed + receiver_passed;
      failed = frames_failed + bus_failed + reset_failed + other_failed + receiver_failed;
      $display("frames: %0d passed, %0d failed", frames_passed, frames_failed);
      $display("bus accesses: %0d passed, %0d failed", bus_passed, bus_failed);
      $display("reset checks: %0d passed, %0d failed", reset_passed, reset_failed);
      if (timed_out) $display("ERROR: time-out at %0.1f ns", $realtime);
      if (passed + failed == 0) $display("ERROR: nothing was checked");
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0 || timed_out || passed == 0)
        $fatal(1);
      $finish;
    end
  endtask

  task fail_now(input [8*120-1:0] reason);
    begin
      $display("ERROR: %0s", reason);
      other_failed = other_failed + 1;
      summary_and_exit(1'b0);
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

  integer ncyc, ncross, nconfig, rx_delay, nbusrun, latency, slot;
  integer max_skew;
  integer frame_phase;
  integer bc0_crossing;

  // An RX_DELAY write in the run moves the output frames from move_cycle on
  integer move_cycle = -1;
  integer move_rx_delay = 0;

  function integer rx_delay_at(input integer start);
    begin
      rx_delay_at = (move_cycle >= 0 && start >= move_cycle) ? move_rx_delay : rx_delay;
    end
  endfunction

  function integer phase_of(input integer start);
    begin
      if (move_cycle >= 0 && start >= move_cycle)
        phase_of = (3 * bc0_crossing + 3 * slot + move_rx_delay + latency) % 18;
      else
        phase_of = frame_phase;
    end
  endfunction
  reg     vectors_loaded = 1'b0;

  // Clock settings from the case, plusargs take precedence
  integer clk50_ppm = 0;
  integer clk40_ppm = 0;
  integer clk40_drift_ppm = 0;
  integer bus_style = 0;
  integer bus_hold_ns = 0;
  reg     settings_loaded = 1'b0;

  // Cases with automatic delays (tb_eye.vh)
  integer bus_silent = 0;
  integer eye_checks = 0;
  reg     lane_phases_used = 1'b0;
  reg     eye_done = 1'b0;

  // Bunch clock
  // The reference keeps running while clk40_p is stopped, and the gate
  // changes only while the reference is low, so the clock resumes on the
  // same grid without a runt pulse. Before the timeline the clock runs at its
  // starting offset. From t0 on every crossing has its own period, so the
  // frequency drifts linearly over the timeline, and the lanes, the timing
  // line and the output sampling all take their times from the same crossings.
  reg clk40_ref = 1'b0;
  reg clk40_gate = 1'b1;
  reg clk40_stop = 1'b0;

  localparam integer MAX_CROSSINGS = MAX_CYCLES / 3 + 64;
  real    clk40_period0;
  real    crossing_start [0:MAX_CROSSINGS-1];
  integer crossings_mapped = 0;
  integer clk40_k0 = 0;
  real    t0;

  function real period_at(input integer x);
    integer y;
    real ppm;
    begin
      y = x < 0 ? 0 : (x > ncross ? ncross : x);
      ppm = clk40_ppm + (ncross > 0 ? clk40_drift_ppm * (1.0 * y / ncross) : 0.0);
      period_at = CROSSING / (1.0 + ppm * 1.0e-6);
    end
  endfunction

  function real crossing_time(input integer x);
    begin
      if (x < 0 || crossings_mapped == 0)
        crossing_time = t0 + x * clk40_period0;
      else if (x < crossings_mapped)
        crossing_time = crossing_start[x];
      else
        crossing_time = crossing_start[crossings_mapped - 1] + (x - crossings_mapped + 1) * period_at(ncross);
    end
  endfunction

  function integer floor_div(input integer a, input integer b);
    begin
      floor_div = a >= 0 ? a / b : -((-a + b - 1) / b);
    end
  endfunction

  // Time of bit n (12 to a crossing) and of cycle c (3 to a crossing) after t0
  function real bit_time(input integer n);
    integer x;
    begin
      x = floor_div(n, 12);
      bit_time = crossing_time(x) + (n - 12 * x) * period_at(x) / 12.0;
    end
  endfunction

  function real cycle_time(input integer c);
    integer x;
    begin
      x = floor_div(c, 3);
      cycle_time = crossing_time(x) + (c - 3 * x) * period_at(x) / 3.0;
    end
  endfunction

  task map_crossings;
    integer x;
    begin
      crossing_start[0] = t0;
      for (x = 1; x < MAX_CROSSINGS && x <= ncross + 40; x = x + 1)
        crossing_start[x] = crossing_start[x - 1] + period_at(x - 1);
      crossings_mapped = x;
    end
  endtask

  initial begin : bunch_clock
    integer k;
    real edge_time, period;
    wait (settings_loaded);
    k = 0;
    forever begin
      if (crossings_mapped > 0 && k >= clk40_k0) begin
        edge_time = crossing_time(k - clk40_k0);
        period = period_at(k - clk40_k0);
      end else begin
        edge_time = CLK40_START + k * clk40_period0;
        period = clk40_period0;
      end
      wait_until(edge_time);
      clk40_ref = 1'b1;
      wait_until(edge_time + period / 2.0);
      clk40_ref = 1'b0;
      k = k + 1;
    end
  end

  always @(negedge clk40_ref) clk40_gate <= ~clk40_stop;
  assign clk40_p = clk40_ref & clk40_gate;

  // Local oscillator, own phase and frequency offset
  real    clk50_half;
  integer clk50_edges;

  initial begin
    wait (settings_loaded);
    clk50_half = 10.0 / (1.0 + clk50_ppm * 1.0e-6);
    clk50_edges = 0;
    forever begin
      wait_until(3.3 + clk50_edges * clk50_half);
      clk50 = ~clk50;
      clk50_edges = clk50_edges + 1;
    end
  end

  task open_vector(input [8*32-1:0] name);
    integer fd;
    begin
      $sformat(path, "%0s/%0s", vec_dir, name);
      fd = $fopen(path, "r");
      if (fd == 0) begin
        $display("ERROR: cannot open %0s", path);
        fail_now("vector file missing");
      end
      $fclose(fd);
    end
  endtask

  // Finds the first BC0 with good parity on the command line
  task find_bc0;
    integer x, k, code, arg, parity;
    begin
      bc0_crossing = -1;
      x = 0;
      while (x + 17 < ncross && bc0_crossing < 0) begin
        if (ttc_mem[x][0] === 1'b1) begin
          code = 0;
          for (k = 1; k <= 4; k = k + 1) code = code * 2 + ttc_mem[x + k][0];
          arg = 0;
          for (k = 5; k <= 16; k = k + 1) arg = arg * 2 + ttc_mem[x + k][0];
          parity = ttc_mem[x + 17][0];
          if (code == 1 && ((^code[3:0]) ^ (^arg[11:0]) ^ parity[0]) == 1'b1)
            bc0_crossing = x;
          x = x + 18;
        end else begin
          x = x + 1;
        end
      end
    end
  endtask

  // Settings written with the vectors, one name and integer a line
  task read_settings;
    integer fd, count, value;
    reg [8*32-1:0] name;
    begin
      $sformat(path, "%0s/settings.txt", vec_dir);
      fd = $fopen(path, "r");
      if (fd != 0) begin
        count = 2;
        while (count == 2) begin
          count = $fscanf(fd, "%s %d\n", name, value);
          if (count == 2) begin
            if (name == "bus_style") bus_style = value;
            else if (name == "clk50_ppm") clk50_ppm = value;
            else if (name == "clk40_ppm") clk40_ppm = value;
            else if (name == "clk40_drift_ppm") clk40_drift_ppm = value;
            else if (name == "bus_silent") bus_silent = value;
            else if (name == "eye_checks") eye_checks = value;
            else if (name == "move_cycle") move_cycle = value;
            else if (name == "move_rx_delay") move_rx_delay = value;
            else if (name == "no_candidates") no_candidates = value;
            else begin
              $display("ERROR: unknown setting %0s in %0s", name, path);
              fail_now("settings.txt");
            end
          end else if (count != -1) begin
            $display("ERROR: unparsed line in %0s", path);
            fail_now("settings.txt");
          end
        end
        $fclose(fd);
      end
    end
  endtask

  initial begin : load
    integer i, first_enabled;
    if (!$value$plusargs("vec=%s", vec_dir)) begin
      $display("ERROR: no +vec=DIR given");
      fail_now("no vectors");
    end

    open_vector("meta.hex");
    $readmemh(path, meta, 0, 5);
    ncyc = meta[0];
    nconfig = meta[1];
    rx_delay = meta[2];
    ga = meta[3][4:0];
    nbusrun = meta[4];
    latency = meta[5];
    ncross = ncyc / 3;
    slot = meta[3] % 6;
    if (ncyc <= 0 || ncyc > MAX_CYCLES || nconfig > MAX_CONFIG || nbusrun > MAX_BUSRUN) begin
      $display("ERROR: meta.hex out of range: %0d cycles, %0d config, %0d busrun",
               ncyc, nconfig, nbusrun);
      fail_now("vector sizes");
    end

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
    if (expect_mem[ncyc - 1][31:30] !== 2'b00) fail_now("expect.hex is shorter than meta.hex says");

    read_settings;
    if ($value$plusargs("clk50_ppm=%d", clk50_ppm)) ;
    if ($value$plusargs("clk40_ppm=%d", clk40_ppm)) ;
    if ($value$plusargs("clk40_drift_ppm=%d", clk40_drift_ppm)) ;
    if ($value$plusargs("bus_style=%d", bus_style)) ;
    if (bus_style < 0 || bus_style > 2) fail_now("bus_style must be 0, 1 or 2");
    clk40_period0 = period_at(0);
    if (clk50_ppm != 0 || clk40_ppm != 0 || clk40_drift_ppm != 0)
      $display("clocks: clk50 %0d ppm, bunch clock %0d ppm drifting by %0d ppm over the timeline",
               clk50_ppm, clk40_ppm, clk40_drift_ppm);
    settings_loaded = 1'b1;

    max_skew = 0;
    for (i = 0; i < 32; i = i + 1)
      if (skew_mem[i] > max_skew) max_skew = skew_mem[i];

    // Output frames of the card's events start RX_DELAY + latency cycles
    // after their crossing, counted from the first BC0 on the command line.
    find_bc0;
    first_enabled = -1;
    for (i = 0; i < ncyc && first_enabled < 0; i = i + 1)
      if (expect_mem[i][29:24] != 6'b0) first_enabled = i;
    if (bc0_crossing >= 0) begin
      frame_phase = (3 * bc0_crossing + 3 * slot + rx_delay + latency) % 18;
      $display("vectors: %0d cycles, BC0 at crossing %0d, slot %0d, output frames at cycle %0d mod 18",
               ncyc, bc0_crossing, slot, frame_phase);
      if (first_enabled >= 0 && (first_enabled + 18 - frame_phase) % 18 != 0)
        $display("note: first checked nibble at cycle %0d is not at a frame start", first_enabled);
    end else if (first_enabled >= 0) begin
      frame_phase = first_enabled % 18;
      $display("vectors: %0d cycles, no BC0, output frames taken from the first checked cycle %0d",
               ncyc, first_enabled);
    end else begin
      frame_phase = 0;
      $display("vectors: %0d cycles, no BC0 and no checked output", ncyc);
    end
    if (move_cycle >= 0)
      $display("vectors: RX_DELAY %0d from cycle %0d on, output frames at cycle %0d mod 18",
               move_rx_delay, move_cycle, phase_of(move_cycle));
    vectors_loaded = 1'b1;
  end

  // Register bus
  reg        bus_ack_seen;
  reg        bus_err_seen;
  reg [15:0] bus_rdata;
  reg        stop_clock_on_strobe = 1'b0;
  reg        bus_trace;

  initial bus_trace = $test$plusargs("bus_trace");

  // Host timing. The fast host keeps to the minimum figures of the bus timing
  // budget and leaves out the address phase when the address is the one
  // already latched. The slow host stretches every step. The strobe may be
  // held low for bus_hold_ns after the acknowledge in any style.
  reg        address_latched = 1'b0;
  reg        bus_timing_checks = 1'b0;
  reg [15:0] latched_address;

  task bus_timing_error(input [8*80-1:0] what, input [15:0] addr);
    begin
      bus_failed = bus_failed + 1;
      $display("ERROR: %0s, access at 0x%04h at %0.1f ns", what, addr, $realtime);
    end
  endtask

  task bus_cycle(input rnw, input [15:0] addr, input [15:0] wdata);
    real start, strobe_time, acknowledge_time, data_setup, bus_ad_changed;
    reg [15:0] bus_ad_seen;
    real address_setup, ale_high, ale_to_data, data_to_strobe, strobe_release, gap;
    reg  steady;
    begin
      case (bus_style)
        1: begin address_setup = 0.0; ale_high = 80.0; ale_to_data = 0.0; data_to_strobe = 5.0;
                 strobe_release = 0.0; gap = 0.0; end
        2: begin address_setup = 200.0; ale_high = 2000.0; ale_to_data = 1000.0; data_to_strobe = 1000.0;
                 strobe_release = 1000.0; gap = 1000.0; end
        default: begin address_setup = 5.0; ale_high = 100.0; ale_to_data = 20.0; data_to_strobe = 20.0;
                       strobe_release = 0.0; gap = 20.0; end
      endcase

      if (!(bus_style == 1 && address_latched && latched_address == addr)) begin
        bus_out = addr;
        bus_oe = 1'b1;
        #(address_setup);
        bus_ale = 1'b1;
        #(ale_high);
        bus_ale = 1'b0;
        #(ale_to_data);
        address_latched = 1'b1;
        latched_address = addr;
      end
      bus_rnw = rnw;
      bus_oe = !rnw;
      bus_out = rnw ? 16'h0000 : wdata;
      #(data_to_strobe);
      bus_stb_n = 1'b0;
      strobe_time = $realtime;

      // bus_ad is sampled every nanosecond, because Verilator does not wake a
      // process on the card's drive of the inout. The setup check below
      // allows for that step.
      start = $realtime;
      bus_ad_seen = bus_ad;
      bus_ad_changed = start;
      while (bus_ack_n !== 1'b0 && $realtime - start < ACK_TIMEOUT) begin
        #1;
        if (bus_ad !== bus_ad_seen) begin
          bus_ad_seen = bus_ad;
          bus_ad_changed = $realtime;
        end
      end
      acknowledge_time = $realtime;
      bus_ack_seen = (bus_ack_n === 1'b0);
      data_setup = acknowledge_time - bus_ad_changed;
      #1;
      bus_err_seen = (bus_err_n === 1'b0);
      bus_rdata = bus_ad;

      // Timing seen at the pins
      if (bus_timing_checks && bus_ack_seen && addr < 16'h0100 && acknowledge_time - strobe_time > 16.0 * clk50_half + 1.0)
        bus_timing_error("local register answered later than 5 clk50 cycles after the synchronized strobe", addr);
      if (bus_timing_checks && bus_ack_seen && rnw && data_setup < 2.0 * clk50_half - 1.001)
        bus_timing_error("read data valid less than one clk50 cycle before the acknowledge", addr);

      steady = 1'b1;
      start = $realtime;
      while ($realtime - start < bus_hold_ns + strobe_release) begin
        #5;
        if (bus_ack_n !== 1'b0 || bus_err_n !== !bus_err_seen || (rnw && bus_ad !== bus_rdata)) steady = 1'b0;
      end
      if (!steady) bus_timing_error("acknowledge, error or read data changed while the strobe was held", addr);
      bus_stb_n = 1'b1;

      start = $realtime;
      while ((bus_ack_n !== 1'b1 || bus_err_n !== 1'b1) && $realtime - start < ACK_TIMEOUT) #1;
      if (bus_ack_n !== 1'b1 || bus_err_n !== 1'b1) begin
        $display("ERROR: bus at 0x%04h not released after strobe", addr);
        bus_ack_seen = 1'b0;
      end
      bus_oe = 1'b0;
      bus_rnw = 1'b1;
      if (bus_trace)
        $display("bus %s 0x%04h: ack %b err %b data 0x%04h at %0.1f ns, acknowledged after %0.1f ns",
                 rnw ? "read " : "write", addr, bus_ack_seen, bus_err_seen, rnw ? bus_rdata : wdata,
                 $realtime, acknowledge_time - strobe_time);
      #(gap);
    end
  endtask

  // op 1 write, 2 read and compare under the mask, 3 write expecting an
  // error, 4 read expecting an error, 5 read of either of two words (data or
  // mask), 6 read of a value from data to mask, 9 host style (address field)
  // and strobe hold (data, in 10 ns), 12 write repeated while it ends in a
  // bus error, at most mask times, which must be refused at least once
  task bus_op(input [3:0] op, input [15:0] addr, input [15:0] data, input [15:0] mask);
    reg ok;
    integer attempts;
    real refused_at;
    begin
      if (op == 4'd9) begin
        bus_style = addr;
        bus_hold_ns = 10 * data;
      end else if (op == 4'd12) begin
        attempts = 0;
        ok = 1'b0;
        refused_at = 0.0;
        while (!ok && attempts < mask) begin
          bus_cycle(1'b0, addr, data);
          attempts = attempts + 1;
          ok = bus_ack_seen && !bus_err_seen;
          if (bus_ack_seen && bus_err_seen) refused_at = $realtime;
        end
        if (ok && attempts > 1) begin
          bus_passed = bus_passed + 1;
          $display("retry write 0x%04h to 0x%04h taken after %0d refusals, last refusal acknowledged in cycle %0.1f, taken in cycle %0.1f",
                   data, addr, attempts - 1, (refused_at - t0) / CYCLE, ($realtime - t0) / CYCLE);
        end else begin
          bus_failed = bus_failed + 1;
          $display("ERROR: retry write 0x%04h to 0x%04h: %0d attempts, taken %b at %0.1f ns",
                   data, addr, attempts, ok, $realtime);
        end
      end else begin
        bus_cycle(op == 2 || op == 4 || op == 5 || op == 6, addr, data);
        case (op)
          4'd1: ok = bus_ack_seen && !bus_err_seen;
          4'd2: ok = bus_ack_seen && !bus_err_seen && ((bus_rdata ^ data) & mask) === 16'h0000;
          4'd3, 4'd4: ok = bus_ack_seen && bus_err_seen;
          4'd5: ok = bus_ack_seen && !bus_err_seen && (bus_rdata === data || bus_rdata === mask);
          4'd6: ok = bus_ack_seen && !bus_err_seen && bus_rdata >= data && bus_rdata <= mask;
          default: ok = 1'b0;
        endcase
        if (ok) begin
          bus_passed = bus_passed + 1;
        end else begin
          bus_failed = bus_failed + 1;
          $display("ERROR: bus op %0d at 0x%04h, data 0x%04h mask 0x%04h: ack %b err %b read 0x%04h at %0.1f ns",
                   op, addr, data, mask, bus_ack_seen, bus_err_seen, bus_rdata, $realtime);
        end
      end
    end
  endtask

  task bus_read(input [15:0] addr, output ack, output err, output [15:0] data);
    begin
      bus_cycle(1'b1, addr, 16'h0000);
      ack = bus_ack_seen;
      err = bus_err_seen;
      data = bus_rdata;
    end
  endtask

  // Polls a status bit until it has the wanted value, false on time-out
  task bus_poll(input [15:0] addr, input integer bit_index, input wanted, input real limit_ns,
                output ok);
    real start;
    reg ack, err;
    reg [15:0] data;
    begin
      start = $realtime;
      ok = 1'b0;
      while (!ok && $realtime - start < limit_ns) begin
        bus_read(addr, ack, err, data);
        if (ack && !err && data[bit_index] === wanted) ok = 1'b1;
        else #500;
      end
    end
  endtask

  // Timeline
  reg     timeline_started = 1'b0;

  // The error light stays low in normal running (interface, "Pins")
  reg     led_error_seen = 1'b0;

  always @(negedge clk50)
    if (timeline_started && !led_error_seen && led[3] === 1'b1) begin
      led_error_seen = 1'b1;
      bus_failed = bus_failed + 1;
      $display("ERROR: led[3] lit in normal running at %0.1f ns", $realtime);
    end
  reg     timeline_done = 1'b0;
  reg     bus_done = 1'b0;
  reg     frames_enabled = 1'b1;
  real    rx_phase;
  real    ttc_delay;
  real    deadline;
  integer reset_relock_us;
  reg     watch_errors = 1'b0;
  integer error_frames = 0;
  integer error_frames_bad = 0;

  initial begin : watchdog
    deadline = 3.0e6;
    forever begin
      #1000;
      if ($realtime > deadline) summary_and_exit(1'b1);
    end
  end

  // Start-up, configuration and the bus operations of the run
  reg reset_test;
  integer reset_cycle;

  // Busy pin against the derandomizer status
  task check_busy;
    reg ack, err;
    reg [15:0] data;
    reg pin;
    begin
      pin = busy;
      bus_read(16'h0160, ack, err, data);
      if (ack && !err && pin === data[8] && busy === data[8] && data[8] === (data[4:0] >= 10)) begin
        bus_passed = bus_passed + 1;
      end else begin
        bus_failed = bus_failed + 1;
        $display("ERROR: busy pin %b, DERAND_STATUS 0x%04h (ack %b err %b) at %0.1f ns",
                 pin, data, ack, err, $realtime);
      end
    end
  endtask

  initial begin : host
    integer i, ps, style;
    reg ok;
    reset_test = $test$plusargs("reset_test");
    // The gearing and core clocks have edges exactly on the bit and crossing
    // boundaries, so the lanes are delayed by a quarter bit and the timing
    // line by 2 ns to keep every input change off a clock edge.
    if (!$value$plusargs("rx_phase_ps=%d", ps)) ps = 521;
    rx_phase = ps / 1000.0;
    if (rx_phase < 0.0 || rx_phase >= BIT / 2.0) fail_now("rx_phase_ps must lie in 0 to 1041");
    if (!$value$plusargs("ttc_delay_ps=%d", ps)) ps = 2000;
    ttc_delay = ps / 1000.0;
    if (ttc_delay < 0.0 || ttc_delay >= CYCLE) fail_now("ttc_delay_ps must lie in 0 to 8332");
    if (!$value$plusargs("relock_us=%d", reset_relock_us)) reset_relock_us = 250;

    wait (vectors_loaded);
    #200;
    rst_n = 1'b1;
    #1000;

    // The card forgets its latched address in reset, so the host polls for
    // ready with full address phases before it takes its own style.
    style = bus_style;
    bus_style = 0;
    reload_case;
    bus_poll(16'h0003, 0, 1'b1, 2.0e6, ok);
    if (!ok) fail_now("core not ready after power-up");
    bus_style = style;
    $display("core ready at %0.1f ns", $realtime);
    bus_timing_checks = 1'b1;
    if (reload_reset_at < 0.0)
      check_ready("power-up: core ready", clk50_first_edge, READY_POWER_CYCLES);
    else
      check_ready("reload case: core ready after its last card reset", reload_reset_at, READY_PIN_CYCLES);
    check_reset_values;
    deadline = $realtime + nconfig * 2000.0 + 1.0e6;

    for (i = 0; i < nconfig; i = i + 1)
      bus_op(config_mem[i][51:48], config_mem[i][47:32], config_mem[i][31:16], config_mem[i][15:0]);
    $display("configuration done: %0d accesses, %0d failed", nconfig, bus_failed);

    // t0 is a bunch clock rising edge far enough ahead for the earliest lane
    clk40_k0 = $rtoi($ceil(($realtime + (max_skew + 8) * BIT - CLK40_START) / clk40_period0));
    t0 = CLK40_START + clk40_k0 * clk40_period0;
    map_crossings;
    deadline = t0 + (ncyc + 2 * SEARCH + 36) * CYCLE + 2.0e5 + (reset_test ? 3.0e6 : 0.0);
    timeline_started = 1'b1;

    // The reset test takes the bus from its start cycle, and later operations are dropped
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) reset_cycle = 1 << 30;
    for (i = 0; i < nbusrun && (!reset_test || busrun_mem[i][75:52] < reset_cycle); i = i + 1) begin
      wait_until(cycle_time(busrun_mem[i][75:52]));
      if (busrun_mem[i][51:48] == 4'd10)
        reset_step(busrun_mem[i][75:52], busrun_mem[i][47:32], busrun_mem[i][31:16], busrun_mem[i][15:0]);
      else if (busrun_mem[i][51:48] == 4'd11)
        flash_step(busrun_mem[i][75:52], busrun_mem[i][47:32], busrun_mem[i][15:0]);
      else
        bus_op(busrun_mem[i][51:48], busrun_mem[i][47:32], busrun_mem[i][31:16], busrun_mem[i][15:0]);
    end
    if (i < nbusrun) $display("%0d run operations from cycle %0d on are left out", nbusrun - i, reset_cycle);

    if (bus_silent == 0) check_busy;
    if (reset_test) begin
      if (reset_cycle < ncyc) wait_until(cycle_time(reset_cycle));
      reset_sequence;
    end
    bus_done = 1'b1;
  end

  // Lanes and output sampling, one bit time per step
  reg [3:0] actual [0:6*RING-1];
  integer   sampled_cycles = 0;

  initial begin : lanes
    integer n, l, m, q, c;
    reg [3:0] nibble [0:5];
    wait (timeline_started);
    for (n = -max_skew; n < 4 * (ncyc + SEARCH + 18); n = n + 1) begin
      wait_until(bit_time(n) + rx_phase);
      for (l = 0; l < 32 && !lane_phases_used; l = l + 1) begin
        m = n + skew_mem[l];
        if (m >= 0 && m < 4 * ncyc) rx_p[l] = lanes_mem[m / 4][4 * l + m % 4];
        else rx_p[l] = 1'b0;
      end

      wait_until(bit_time(n) + period_at(floor_div(n, 12)) / 24.0);
      if (n >= 0) begin
        c = n / 4;
        for (q = 0; q < 6; q = q + 1) nibble[q][n % 4] = tx_p[q];
        if (n % 4 == 3) begin
          for (q = 0; q < 6; q = q + 1) actual[q * RING + c % RING] = nibble[q];
          sampled_cycles = c + 1;
          if (c >= 17 + SEARCH) check_frame(c - 17 - SEARCH);
          if (c >= 17) receiver_checks(c - 17);
          if (watch_errors && c >= 17 && (c - 17 + 18 - phase_of(c - 17)) % 18 == 0) check_error_frame(c - 17);
          if (frame_watch && c >= 17 && (c - 17 + 18 - phase_of(c - 17)) % 18 == 0) watch_frame(c - 17);
        end
      end
    end
    timeline_done = 1'b1;
  end

  // Timing line, one digit per crossing
  initial begin : ttc
    integer x;
    wait (timeline_started);
    for (x = 0; x < ncross; x = x + 1) begin
      wait_until(crossing_time(x) + ttc_delay);
      ttc_cmd = ttc_mem[x][0];
      ttc_l1a = ttc_mem[x][1];
    end
    #(CROSSING);
    ttc_cmd = 1'b0;
    ttc_l1a = 1'b0;
  end

  // Frame checks
  function actual_bit(input integer q, input integer position);
    begin
      if (position < 0 || position >= 4 * sampled_cycles || position < 4 * (sampled_cycles - RING))
        actual_bit = 1'bx;
      else
        actual_bit = actual[q * RING + (position / 4) % RING][position % 4];
    end
  endfunction

  function enabled(input integer q, input integer cycle);
    begin
      enabled = cycle >= 0 && cycle < ncyc && expect_mem[cycle][24 + q] === 1'b1;
    end
  endfunction

  function frame_matches(input integer q, input integer start, input integer shift);
    integer c, b;
    begin
      frame_matches = 1'b1;
      for (c = start; c < start + 18; c = c + 1)
        if (enabled(q, c))
          for (b = 0; b < 4; b = b + 1)
            if (actual_bit(q, 4 * c + b + shift) !== expect_mem[c][4 * q + b]) frame_matches = 1'b0;
    end
  endfunction

  task check_frame(input integer start);
    integer q, c, k, shift, checked, first_shift;
    reg any, found, same;
    reg [8*200-1:0] text;
    begin
      if ((start + 18 - phase_of(start)) % 18 == 0 && frames_enabled) begin
        checked = 0;
        same = 1;
        first_shift = 0;
        text = "";
        for (q = 0; q < 6; q = q + 1) begin
          any = 1'b0;
          for (c = start; c < start + 18; c = c + 1) any = any | enabled(q, c);
          if (any) begin
            if (frame_matches(q, start, 0)) begin
              frames_passed = frames_passed + 1;
              shift = 0;
              found = 1'b1;
            end else begin
              frames_failed = frames_failed + 1;
              if (detail_lines < 40) begin
                detail_lines = detail_lines + 1;
                for (c = start; c < start + 18; c = c + 1)
                  if (enabled(q, c) && actual[q * RING + c % RING] !== expect_mem[c][4 * q +: 4]) begin
                    $display("ERROR: lane %0d frame at cycle %0d: nibble %0d is %h, expected %h",
                             q, start, c - start, actual[q * RING + c % RING], expect_mem[c][4 * q +: 4]);
                    c = start + 18;
                  end
              end
              found = 0;
              for (k = 1; k <= 4 * SEARCH && !found; k = k + 1) begin
                if (frame_matches(q, start, k)) begin shift = k; found = 1; end
                else if (frame_matches(q, start, -k)) begin shift = -k; found = 1; end
              end
            end
            if (!found) same = 0;
            else if (checked == 0) first_shift = shift;
            else if (shift != first_shift) same = 0;
            checked = checked + 1;
            if (found && shift % 4 == 0)
              $sformat(text, "%0s %0d:%0d", text, q, latency + shift / 4);
            else if (found && shift > 0)
              $sformat(text, "%0s %0d:%0d+%0db", text, q, latency + shift / 4, shift % 4);
            else if (found)
              $sformat(text, "%0s %0d:%0d-%0db", text, q, latency + shift / 4, -(shift % 4));
            else
              $sformat(text, "%0s %0d:none", text, q);
          end
        end
        if (checked > 0 && same && first_shift == 0)
          $display("frame at cycle %0d: latency %0d cycles", start, latency);
        else if (checked > 0)
          $display("frame at cycle %0d: latency by lane%0s", start, text);
      end
    end
  endtask

  // Error-marked output frames, checked at the pins without the model
  reg [63:0] white;

  // Whitening bits of the frame of event n, bit j for line bit j
  task whitening_of(input integer n);
    reg [14:0] state;
    reg bit_out;
    integer i;
    begin
      state = 15'h7FFF;
      for (i = 0; i < 64 * n + 64; i = i + 1) begin
        bit_out = state[14] ^ state[13];
        state = {state[13:0], bit_out};
        if (i >= 64 * n) white[i - 64 * n] = bit_out;
      end
    end
  endtask

  function [7:0] crc8(input [63:0] line);
    integer i;
    reg feedback;
    begin
      crc8 = 8'hFF;
      for (i = 0; i < 64; i = i + 1) begin
        feedback = crc8[7] ^ line[i];
        crc8 = {crc8[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
    end
  endfunction

  // Output lane 0 carries the header and candidate 0, which must be the
  // data error flag and an empty slot (window 63, other fields 0)
  task parse_error_frame(input integer start, input integer shift, output crc_good, output marked);
    reg [71:0] line;
    reg [63:0] plain;
    reg [7:0]  check, sent;
    integer k, b, crossing, n;
    begin
      for (k = 0; k < 72; k = k + 1) line[k] = actual_bit(0, 4 * start + k + shift);
      crossing = (start - rx_delay_at(start) - latency) / 3 - bc0_crossing;
      b = ((crossing % 3564) + 3564) % 3564;
      n = (b - slot) / 6;
      whitening_of(n);
      plain = line[63:0] ^ {white[63:1], 1'b0};
      check = crc8(line[63:0]);
      for (k = 0; k < 8; k = k + 1) sent[k] = check[7 - k];
      crc_good = (^line !== 1'bx) && line[71:64] === sent;
      marked = crc_good && plain[9] === 1'b1 && plain[49:12] === 38'd63;
    end
  endtask

  task check_error_frame(input integer start);
    reg crc_good, marked;
    integer shift;
    begin
      parse_error_frame(start, 0, crc_good, marked);
      error_frames = error_frames + 1;
      if (!crc_good || !marked) begin
        error_frames_bad = error_frames_bad + 1;
        if (error_frames_bad <= 3) begin
          $display("ERROR: output frame at cycle %0d is not an error-marked empty frame (check %b, marked %b)",
                   start, crc_good, marked);
          for (shift = -8; shift <= 8; shift = shift + 1) begin
            parse_error_frame(start, shift, crc_good, marked);
            if (shift != 0 && crc_good)
              $display("  a frame %0s error-marked passes its check %0d bits off", marked ? "that is" : "not", shift);
          end
        end
      end
    end
  endtask

  // Reset sequence, each reset alone in mid-traffic
  task expect_reset(input ok, input [8*100-1:0] what);
    begin
      if (ok) begin
        reset_passed = reset_passed + 1;
      end else begin
        reset_failed = reset_failed + 1;
        $display("ERROR: %0s at %0.1f ns", what, $realtime);
      end
    end
  endtask

  localparam [15:0] ID = 16'h0000;
  localparam [15:0] GLOBAL_CTRL = 16'h0002;
  localparam [15:0] GLOBAL_STATUS = 16'h0003;
  localparam [15:0] SLOT_REG = 16'h0102;
  localparam [15:0] LANE_MASK_LO = 16'h0106;
  localparam [15:0] LANE_LOCK_LO = 16'h0108;
  localparam [15:0] LANE_RESET_LO = 16'h010A;
  localparam [15:0] LANE_ERRORS = 16'h0172;
  localparam [15:0] DELAY_TAP_31 = 16'h019F;
  localparam [15:0] CORE_CTRL = 16'h0100;
  localparam [15:0] RX_DELAY_REG = 16'h0104;
  localparam integer RESET_LANE = 3;

  // Every output lane is driven low while the core is in reset
  task watch_outputs_low(input real length_ns, input [8*60-1:0] what);
    real start, seen_at;
    reg [5:0] seen;
    reg [8*100-1:0] text;
    begin
      start = $realtime;
      seen = 6'b0;
      while ($realtime - start < length_ns) begin
        #2.5;
        if (tx_p !== 6'b0 && seen === 6'b0) begin
          seen = tx_p;
          seen_at = $realtime;
        end
      end
      $sformat(text, "output lanes at %b at %0.1f ns %0s", seen, seen_at, what);
      expect_reset(seen === 6'b0, text);
    end
  endtask

  task expect_outputs_low;
    watch_outputs_low(1000.0, "during core reset");
  endtask

  // A core read right after a reset may see the core not yet ready, so a
  // bus error is accepted there, but wrong data or a hang never is.
  task expect_slot_or_error(input [8*60-1:0] when);
    reg ack, err;
    reg [15:0] data;
    reg [8*100-1:0] text;
    begin
      bus_read(SLOT_REG, ack, err, data);
      $sformat(text, "SLOT read %0s", when);
      expect_reset(ack && (err || data === slot), text);
    end
  endtask

  task expect_slot(input [8*60-1:0] when);
    reg ack, err;
    reg [15:0] data;
    reg [8*100-1:0] text;
    begin
      bus_read(SLOT_REG, ack, err, data);
      $sformat(text, "SLOT read %0s", when);
      expect_reset(ack && !err && data === slot, text);
    end
  endtask

  task reset_sequence;
    reg ack, err, ok;
    reg [15:0] data, lock_before, mask, errors_before;
    begin
      $display("reset test from %0.1f ns", $realtime);
      frames_enabled = 1'b0;

      // Lane reset
      bus_read(LANE_LOCK_LO, ack, err, lock_before);
      expect_reset(ack && !err && lock_before[RESET_LANE] === 1'b1, "lane not locked before its reset");
      bus_read(LANE_MASK_LO, ack, err, mask);
      bus_read(LANE_ERRORS, ack, err, errors_before);
      bus_cycle(1'b0, LANE_RESET_LO, 16'h0001 << RESET_LANE);
      expect_reset(bus_ack_seen && !bus_err_seen, "LANE_RESET_LO write");
      bus_read(LANE_LOCK_LO, ack, err, data);
      expect_reset(ack && !err && data[RESET_LANE] === 1'b0, "lane still locked after its reset");
      expect_reset((data | (16'h0001 << RESET_LANE)) === lock_before, "other lanes lost lock on a lane reset");
      expect_slot("after a lane reset");

      // Relock takes at least 64 frames, so the events that leave in the
      // next 20 frames, after those already past the receivers, are all errors
      if (!mask[RESET_LANE]) begin
        #(6 * 18 * CYCLE);
        watch_errors = 1'b1;
        #(20 * 18 * CYCLE);
        watch_errors = 1'b0;
        expect_reset(error_frames >= 19 && error_frames_bad == 0, "output not error-marked while the lane realigned");
      end

      bus_poll(LANE_LOCK_LO, RESET_LANE, 1'b1, reset_relock_us * 1000.0, ok);
      expect_reset(ok && !timeline_done, "lane did not relock while traffic ran");
      if (!mask[RESET_LANE]) begin
        bus_read(LANE_ERRORS, ack, err, data);
        if (errors_before === 16'hFFFF)
          $display("note: LANE_ERRORS was already saturated before the lane reset");
        else
          expect_reset(ack && !err && data !== errors_before, "no data error counted while the lane realigned");
      end

      // Core soft reset
      bus_op(4'd1, GLOBAL_CTRL, 16'h0001, 16'hFFFF);
      bus_op(4'd2, ID, 16'hD17A, 16'hFFFF);
      bus_read(SLOT_REG, ack, err, data);
      expect_reset(ack && err, "core register answered while the core was in reset");
      bus_read(GLOBAL_STATUS, ack, err, data);
      expect_reset(ack && !err && data[0] === 1'b0, "core ready during soft reset");
      expect_outputs_low;
      bus_op(4'd1, GLOBAL_CTRL, 16'h0000, 16'hFFFF);
      expect_slot_or_error("in the first cycle after a soft reset");
      bus_poll(GLOBAL_STATUS, 0, 1'b1, 1.0e5, ok);
      expect_reset(ok, "core not ready after soft reset");
      expect_slot("after a soft reset");
      bus_op(4'd2, RX_DELAY_REG, rx_delay, 16'hFFFF);

      // Bunch clock stop during a core access
      @(posedge clk50);
      stop_clock_on_strobe = 1'b1;
      bus_read(SLOT_REG, ack, err, data);
      expect_reset(ack && (err || data === slot), "core access during a clock stop did not end cleanly");
      wait (!clk40_stop);
      @(posedge clk40_ref);
      @(posedge clk50);
      bus_op(4'd2, ID, 16'hD17A, 16'hFFFF);
      bus_read(GLOBAL_STATUS, ack, err, data);
      expect_reset(ack && !err && data[4] === 1'b1, "clock loss not flagged");
      expect_slot_or_error("right after the bunch clock returned");
      bus_poll(GLOBAL_STATUS, 0, 1'b1, 1.0e6, ok);
      expect_reset(ok, "core not ready after the bunch clock returned");
      expect_slot("after a clock stop");
      bus_op(4'd2, RX_DELAY_REG, rx_delay, 16'hFFFF);
      bus_op(4'd1, GLOBAL_STATUS, 16'h0010, 16'hFFFF);
      bus_op(4'd2, GLOBAL_STATUS, 16'h0000, 16'h0010);

      // Reset pin
      bus_op(4'd1, DELAY_TAP_31, 16'h0001, 16'hFFFF);
      bus_op(4'd2, DELAY_TAP_31, 16'h0001, 16'h007F);
      @(negedge clk50);
      rst_n = 1'b0;
      address_latched = 1'b0;
      bus_out = ID;
      bus_oe = 1'b1;
      #5 bus_ale = 1'b1;
      #100 bus_ale = 1'b0;
      #20 bus_oe = 1'b0;
      #20 bus_stb_n = 1'b0;
      #800;
      expect_reset(bus_ack_n === 1'b1 && bus_err_n === 1'b1, "bus answered during the reset pin");
      bus_stb_n = 1'b1;
      #200;
      @(negedge clk50);
      rst_n = 1'b1;
      @(posedge clk50);
      bus_read(ID, ack, err, data);
      expect_reset(ack && (err || data === 16'hD17A), "ID access in the first cycle after the reset pin did not end cleanly");

      // An access refused this early may have missed its address phase, so
      // the next one sends the address again.
      address_latched = 1'b0;
      bus_op(4'd2, ID, 16'hD17A, 16'hFFFF);
      bus_op(4'd2, GLOBAL_CTRL, 16'h0000, 16'h0001);
      bus_poll(GLOBAL_STATUS, 0, 1'b1, 1.0e6, ok);
      expect_reset(ok, "core not ready after the reset pin");
      expect_slot("after the reset pin");
      bus_op(4'd2, CORE_CTRL, 16'h0000, 16'h0003);
      bus_op(4'd2, DELAY_TAP_31, 16'h0000, 16'h007F);
      $display("reset test done at %0.1f ns", $realtime);
    end
  endtask

  // Reset steps placed in the run by the vectors: op 10 with the step in the
  // address field (1 lane reset, 2 core soft reset, 3 bunch-clock stop, 4
  // reset pin), the lane or the stop length in microseconds in the data
  // field, and the events the step may take in the mask field. Output
  // frames stay checked, because the vectors leave the events around each
  // core reset unchecked and expect the lanes' error marking.
  localparam [15:0] CORE_STATUS = 16'h0101;
  localparam [3:0]  KEPT_BITS = 4'b1100;
  integer           clock_stop_length_ns = 10000;

  task reset_step(input integer cycle, input [15:0] kind, input [15:0] argument, input [15:0] events);
    real limit;
    begin
      limit = cycle_time(cycle + 18 * events);
      $display("reset step %0d at cycle %0d, %0.1f ns", kind, cycle, $realtime);
      expect_reset($realtime <= cycle_time(cycle + 4 * 18), "reset step started more than 4 events late");
      address_latched = 1'b0;
      case (kind)
        16'd1: step_lane(argument, limit);
        16'd2: step_soft(limit);
        16'd3: step_clock(argument, limit);
        16'd4: step_pin(limit);
        default: fail_now("unknown reset step");
      endcase
      expect_reset($realtime <= limit, "reset step ran past its end");
      address_latched = 1'b0;
    end
  endtask

  task step_lane(input integer lane, input real limit);
    reg ack, err, ok;
    reg [15:0] lock_address, bit_mask, earlier, data;
    real released;
    begin
      lock_address = lane < 16 ? LANE_LOCK_LO : LANE_LOCK_LO + 16'd1;
      bit_mask = 16'h0001 << (lane % 16);
      bus_read(lock_address, ack, err, earlier);
      expect_reset(ack && !err && (earlier & bit_mask) !== 16'h0000, "lane not locked before its reset");
      bus_cycle(1'b0, lane < 16 ? LANE_RESET_LO : LANE_RESET_LO + 16'd1, bit_mask);
      expect_reset(bus_ack_seen && !bus_err_seen, "LANE_RESET write");
      watch_recovery("lane reset", ack_fall);
      bus_read(lock_address, ack, err, data);
      expect_reset(ack && !err && (data & bit_mask) === 16'h0000, "lane still locked after its reset");
      expect_reset((data | bit_mask) === earlier, "other lanes lost lock on a lane reset");
      expect_slot("after a lane reset");
      released = ack_fall;
      bus_poll(lock_address, lane % 16, 1'b1, limit - $realtime, ok);
      expect_reset(ok, "lane did not relock by itself");
      $display("lane %0d locked again %0.1f us after its reset", lane, ($realtime - released) / 1000.0);
    end
  endtask

  task step_soft(input real limit);
    reg ack, err, ok;
    reg [15:0] earlier, control, data;
    real released;
    begin
      bus_read(CORE_STATUS, ack, err, earlier);
      expect_reset(ack && !err, "CORE_STATUS read before the soft reset");
      bus_read(CORE_CTRL, ack, err, control);
      expect_reset(ack && !err, "CORE_CTRL read before the soft reset");
      bus_op(4'd1, GLOBAL_CTRL, 16'h0001, 16'hFFFF);
      bus_op(4'd2, ID, 16'hD17A, 16'hFFFF);
      bus_read(SLOT_REG, ack, err, data);
      expect_reset(ack && err, "core register answered while the core was in reset");
      bus_read(GLOBAL_STATUS, ack, err, data);
      expect_reset(ack && !err && data[0] === 1'b0, "core ready during soft reset");
      expect_reset(busy === 1'b1, "busy not asserted during core reset");
      expect_outputs_low;
      bus_op(4'd1, GLOBAL_CTRL, 16'h0000, 16'hFFFF);
      released = ack_fall;
      expect_slot_or_error("in the first cycle after a soft reset");
      bus_poll(GLOBAL_STATUS, 0, 1'b1, limit - $realtime, ok);
      expect_reset(ok, "core not ready after soft reset");
      $display("core ready %0.1f us after the soft reset ended", ($realtime - released) / 1000.0);
      check_ready("soft reset: core ready", released, READY_SOFT_CYCLES);
      watch_recovery("soft reset", ready_rise);
      bus_op(4'd2, CORE_CTRL, control, 16'hFFFF);
      expect_reset(busy === 1'b0, "busy still asserted when the core was ready");
      expect_slot("after a soft reset");
      bus_read(CORE_STATUS, ack, err, data);
      expect_reset(ack && !err && (data & KEPT_BITS) === (earlier & KEPT_BITS),
                   "active bank or armed swap changed by a soft reset");
      bus_op(4'd2, RX_DELAY_REG, rx_delay, 16'hFFFF);
    end
  endtask

  task step_clock(input integer stop_us, input real limit);
    reg ack, err, ok;
    reg [15:0] earlier, control, data;
    real released;
    begin
      bus_read(CORE_STATUS, ack, err, earlier);
      expect_reset(ack && !err, "CORE_STATUS read before the clock stop");
      bus_read(CORE_CTRL, ack, err, control);
      expect_reset(ack && !err, "CORE_CTRL read before the clock stop");
      clock_stop_length_ns = 1000 * stop_us;
      @(posedge clk50);
      stop_clock_on_strobe = 1'b1;
      bus_read(SLOT_REG, ack, err, data);
      expect_reset(ack && (err || data === slot), "core access during a clock stop did not end cleanly");
      // The loss is seen within a few bunch-clock periods, so the pins are
      // watched from 1 us into the stop until it ends.
      wait (clk40_stop);
      #1000;
      watch_outputs_low(clock_stop_length_ns - 1500.0, "while the bunch clock was stopped");
      wait (!clk40_stop);
      expect_reset(busy === 1'b1, "busy not asserted while the bunch clock was stopped");
      @(posedge clk40_p);
      released = $realtime;
      @(posedge clk50);
      bus_op(4'd2, ID, 16'hD17A, 16'hFFFF);
      bus_read(GLOBAL_STATUS, ack, err, data);
      expect_reset(ack && !err && data[4] === 1'b1, "clock loss not flagged");
      expect_slot_or_error("right after the bunch clock returned");
      bus_poll(GLOBAL_STATUS, 0, 1'b1, limit - $realtime, ok);
      expect_reset(ok, "core not ready after the bunch clock returned");
      $display("core ready %0.1f us after the bunch clock returned", ($realtime - released) / 1000.0);
      check_ready("bunch-clock stop: core ready", released, READY_CLOCK_CYCLES);
      watch_recovery("bunch-clock stop", ready_rise);
      bus_op(4'd2, CORE_CTRL, control, 16'hFFFF);
      expect_slot("after a clock stop");
      bus_read(CORE_STATUS, ack, err, data);
      expect_reset(ack && !err && (data & KEPT_BITS) === (earlier & KEPT_BITS),
                   "active bank or armed swap changed by a bunch-clock loss");
      bus_op(4'd2, RX_DELAY_REG, rx_delay, 16'hFFFF);
      bus_op(4'd1, GLOBAL_STATUS, 16'h0010, 16'hFFFF);
      bus_op(4'd2, GLOBAL_STATUS, 16'h0000, 16'h0010);
    end
  endtask

  // The card reset clears the registers, so bank 0 is active again and no
  // swap is armed, while the memories keep their contents.
  task step_pin(input real limit);
    reg ack, err, ok;
    reg [15:0] data;
    real released;
    begin
      bus_op(4'd1, DELAY_TAP_31, 16'h0001, 16'hFFFF);
      bus_op(4'd2, DELAY_TAP_31, 16'h0001, 16'h007F);
      @(negedge clk50);
      rst_n = 1'b0;
      address_latched = 1'b0;
      bus_out = ID;
      bus_oe = 1'b1;
      #5 bus_ale = 1'b1;
      #100 bus_ale = 1'b0;
      #20 bus_oe = 1'b0;
      #20 bus_stb_n = 1'b0;
      #100;
      watch_outputs_low(700.0, "during the card reset");
      expect_reset(bus_ack_n === 1'b1 && bus_err_n === 1'b1, "bus answered during the reset pin");
      expect_reset(busy === 1'b1, "busy not asserted during the card reset");
      bus_stb_n = 1'b1;
      #200;
      @(negedge clk50);
      rst_n = 1'b1;
      released = $realtime;
      @(posedge clk50);
      bus_read(ID, ack, err, data);
      expect_reset(ack && (err || data === 16'hD17A), "ID access in the first cycle after the reset pin did not end cleanly");

      // An access refused this early may have missed its address phase, so
      // the next one sends the address again.
      address_latched = 1'b0;
      bus_op(4'd2, ID, 16'hD17A, 16'hFFFF);
      bus_op(4'd2, GLOBAL_CTRL, 16'h0000, 16'h0001);
      bus_poll(GLOBAL_STATUS, 0, 1'b1, limit - $realtime, ok);
      expect_reset(ok, "core not ready after the reset pin");
      $display("core ready %0.1f us after the reset pin was released", ($realtime - released) / 1000.0);
      check_ready("reset pin: core ready", released, READY_PIN_CYCLES);
      bus_op(4'd2, EYE_STATUS_0 + 16'd31, 16'h0000, 16'hFFFF);
      expect_slot("after the reset pin");
      bus_op(4'd2, CORE_CTRL, 16'h0000, 16'hFFFF);
      bus_op(4'd2, EYE_CTRL, 16'h0001, 16'hFFFF);
      bus_op(4'd2, DELAY_TAP_31, 16'h0000, 16'h007F);
      bus_read(CORE_STATUS, ack, err, data);
      expect_reset(ack && !err && (data & KEPT_BITS) === 16'h0000,
                   "bank 0 not active or a swap still armed after the card reset");
    end
  endtask

  // Recovery after each reset, timed at the pins
  //
  // Core ready is led[0] and every lane locked is led[2]. A valid output
  // frame is one whose header on output lane 0 passes its check, carries the
  // expected crossing and has neither error flag set. Core ready is counted in
  // clk50 cycles from the release, the lanes and the first valid frame in
  // clk120 cycles from core ready, or from the LANE_RESET acknowledge.
  localparam integer READY_POWER_CYCLES = 8528;
  localparam integer READY_PIN_CYCLES = 8273;
  localparam integer READY_SOFT_CYCLES = 7;
  localparam integer READY_CLOCK_CYCLES = 16461;
  localparam integer LOCKED_CYCLES = 13573;
  localparam integer VALID_FRAME_CYCLES = 13602;
  localparam [15:0]  DELAY_TAP_0 = 16'h0180;
  localparam [15:0]  EYE_STATUS_0 = 16'h01A0;
  localparam [15:0]  EYE_CTRL = 16'h01C0;

  // +recovery_cut_ns takes that much off every maximum, to see the checks fail
  real    recovery_cut_ns = 0.0;
  real    cycle_longest;
  real    clk50_first_edge = -1.0;
  real    ready_rise = -1.0;
  real    locked_rise = -1.0;
  real    ack_fall = -1.0;
  reg     recovery_pending = 1'b0;
  real    recovery_from;
  reg [8*40-1:0] recovery_name;
  reg     frame_watch = 1'b0;
  reg     frame_seen_bad;
  real    frame_valid_at;

  initial begin : recovery_settings
    integer cut;
    if ($value$plusargs("recovery_cut_ns=%d", cut)) recovery_cut_ns = cut;
    wait (settings_loaded);
    cycle_longest = CYCLE / (1.0 + (clk40_drift_ppm < 0 ? clk40_ppm + clk40_drift_ppm : clk40_ppm) * 1.0e-6);
    @(posedge clk50);
    clk50_first_edge = $realtime;
  end

  always @(posedge led[0]) ready_rise = $realtime;
  always @(posedge led[2]) locked_rise = $realtime;
  always @(negedge bus_ack_n) ack_fall = $realtime;

  task check_recovery(input [8*60-1:0] what, input real from, input real at, input integer cycles,
                      input real period);
    real limit;
    reg [8*160-1:0] text;
    begin
      limit = cycles * period - recovery_cut_ns;
      if (at < from) begin
        $sformat(text, "%0s not seen after the release at %0.1f ns", what, from);
        expect_reset(1'b0, text);
      end else begin
        $display("recovery: %0s %0.1f ns after the release, at most %0.1f ns (%0d cycles)",
                 what, at - from, limit, cycles);
        $sformat(text, "%0s %0.1f ns after the release, more than %0.1f ns", what, at - from, limit);
        expect_reset(at - from <= limit + 0.001, text);
      end
    end
  endtask

  task check_ready(input [8*60-1:0] what, input real from, input integer cycles);
    check_recovery(what, from, led[0] === 1'b1 ? ready_rise : -1.0, cycles, 2.0 * clk50_half);
  endtask

  // Header of output lane 0 at the frame starting in cycle start
  task parse_header(input integer start, output crc_good, output clean);
    reg [71:0] line;
    reg [63:0] plain;
    reg [7:0]  check, sent;
    integer k, b, crossing, n;
    begin
      for (k = 0; k < 72; k = k + 1) line[k] = actual_bit(0, 4 * start + k);
      crossing = (start - rx_delay_at(start) - latency) / 3 - bc0_crossing;
      b = ((crossing % 3564) + 3564) % 3564;
      n = (b - slot) / 6;
      whitening_of(n);
      plain = line[63:0] ^ {white[63:1], 1'b0};
      check = crc8(line[63:0]);
      for (k = 0; k < 8; k = k + 1) sent[k] = check[7 - k];
      crc_good = (^line !== 1'bx) && line[71:64] === sent;
      clean = crc_good && plain[10:9] === 2'b00 && plain[8:1] === b[7:0];
    end
  endtask

  // The first valid frame counts only after an invalid one, so that frames of
  // events read before a lane reset are not taken for its recovery.
  task watch_frame(input integer start);
    reg crc_good, clean;
    begin
      if (cycle_time(start) >= recovery_from) begin
        parse_header(start, crc_good, clean);
        if (!clean) frame_seen_bad = 1'b1;
        else if (frame_seen_bad && frame_valid_at < 0.0) frame_valid_at = cycle_time(start);
      end
    end
  endtask

  task watch_recovery(input [8*40-1:0] what, input real from);
    begin
      expect_reset(!recovery_pending, "reset step started before the previous recovery was measured");
      recovery_name = what;
      recovery_from = from;
      frame_seen_bad = 1'b0;
      frame_valid_at = -1.0;
      frame_watch = 1'b1;
      recovery_pending = 1'b1;
    end
  endtask

  initial begin : recovery_watch
    real give_up;
    reg [8*60-1:0] text;
    forever begin
      wait (recovery_pending);
      give_up = recovery_from + VALID_FRAME_CYCLES * cycle_longest + 1000.0;
      while ((led[2] !== 1'b1 || locked_rise < recovery_from || frame_valid_at < 0.0) && $realtime < give_up)
        #100;
      $sformat(text, "%0s: every lane locked", recovery_name);
      check_recovery(text, recovery_from, led[2] === 1'b1 ? locked_rise : -1.0, LOCKED_CYCLES, cycle_longest);
      $sformat(text, "%0s: first valid output frame", recovery_name);
      check_recovery(text, recovery_from, frame_valid_at, VALID_FRAME_CYCLES, cycle_longest);
      frame_watch = 1'b0;
      recovery_pending = 1'b0;
    end
  end

  // Registers with a stated reset value, read before the configuration
  task check_reset_values;
    integer lane;
    begin
      bus_op(4'd2, CORE_CTRL, 16'h0000, 16'hFFFF);
      bus_op(4'd2, EYE_CTRL, 16'h0001, 16'hFFFF);
      for (lane = 0; lane < 32; lane = lane + 1) begin
        bus_op(4'd2, DELAY_TAP_0 + lane[15:0], 16'h0000, 16'hFFFF);
        bus_op(4'd2, EYE_STATUS_0 + lane[15:0], 16'h0000, 16'hFFFF);
      end
    end
  endtask

  // Stops the bunch clock at the strobe of the marked access
  initial begin : clock_stop
    integer stop_ns;
    forever begin
      @(negedge bus_stb_n);
      if (stop_clock_on_strobe) begin
        if (!$value$plusargs("clock_stop_ns=%d", stop_ns)) stop_ns = clock_stop_length_ns;
        stop_clock_on_strobe = 1'b0;
        clk40_stop = 1'b1;
        #(stop_ns);
        clk40_stop = 1'b0;
      end
    end
  end

  `include "tb/tb_eye.vh"
  `include "tb/receiver_checks.vh"

  initial begin : finish
    wait (timeline_done && bus_done && !recovery_pending && eye_done);
    summary_and_exit(1'b0);
  end

`include "tb/card_flash.vh"

endmodule
`end_keywords
