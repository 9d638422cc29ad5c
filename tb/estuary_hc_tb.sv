`timescale 1ns/1ps

`include "hc_tb_pkg.svh"

module estuary_hc_tb;

  import hc_ref_model::*;
  import hc_tb::*;

  // PORTS OF THE SLICE

  logic clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_csr_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [7:0] thr_req_valid = '0;
  logic [7:0] thr_req_ready;
  logic [7:0] thr_req_write = '0;
  logic [63:0] thr_req_window = '0;
  logic [39:0] thr_req_offset = '0;
  logic [255:0] thr_req_wdata = '0;
  logic [31:0] thr_req_be = '0;
  logic [47:0] thr_req_tag = '0;
  logic [7:0] thr_rsp_valid;
  logic [47:0] thr_rsp_tag;
  logic [255:0] thr_rsp_data;

  logic win_cmd_valid = 1'b0;
  logic win_cmd_ready;
  logic win_cmd_release = 1'b0;
  logic [23:0] win_cmd_handle = '0;
  logic [7:0] win_cmd_window = '0;
  logic [5:0] win_cmd_tag = '0;
  logic win_rsp_valid;
  logic win_rsp_release;
  logic [7:0] win_rsp_window;
  logic [5:0] win_rsp_tag;
  logic [1:0] win_rsp_status;

  logic pm_rd_valid;
  logic [23:0] pm_rd_handle;
  logic pm_rd_half;
  logic [7:0] pm_rd_window;
  logic pm_rd_credit = 1'b0;
  logic pm_wr_valid;
  logic [23:0] pm_wr_handle;
  logic pm_wr_half;
  logic [511:0] pm_wr_data;
  logic [63:0] pm_wr_ecc;
  logic pm_wr_credit = 1'b0;
  logic pm_fill_valid = 1'b0;
  logic [7:0] pm_fill_window = '0;
  logic pm_fill_half = 1'b0;
  logic [511:0] pm_fill_data = '0;
  logic [63:0] pm_fill_ecc = '0;
  logic pm_fill_credit;

  logic ring_in_valid = 1'b0;
  logic [543:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [543:0] ring_out_data;

  logic csr_awvalid = 1'b0;
  logic csr_awready;
  logic [7:0] csr_awaddr = '0;
  logic csr_wvalid = 1'b0;
  logic csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_bvalid;
  logic csr_bready = 1'b0;
  logic [1:0] csr_bresp;
  logic csr_arvalid = 1'b0;
  logic csr_arready;
  logic [7:0] csr_araddr = '0;
  logic csr_rvalid;
  logic csr_rready = 1'b0;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_irq;
  logic csr_phase;

  estuary_hc dut (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .rst_csr_n       (rst_csr_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .thr_req_valid   (thr_req_valid),
    .thr_req_ready   (thr_req_ready),
    .thr_req_write   (thr_req_write),
    .thr_req_window  (thr_req_window),
    .thr_req_offset  (thr_req_offset),
    .thr_req_wdata   (thr_req_wdata),
    .thr_req_be      (thr_req_be),
    .thr_req_tag     (thr_req_tag),
    .thr_rsp_valid   (thr_rsp_valid),
    .thr_rsp_tag     (thr_rsp_tag),
    .thr_rsp_data    (thr_rsp_data),
    .win_cmd_valid   (win_cmd_valid),
    .win_cmd_ready   (win_cmd_ready),
    .win_cmd_release (win_cmd_release),
    .win_cmd_handle  (win_cmd_handle),
    .win_cmd_window  (win_cmd_window),
    .win_cmd_tag     (win_cmd_tag),
    .win_rsp_valid   (win_rsp_valid),
    .win_rsp_release (win_rsp_release),
    .win_rsp_window  (win_rsp_window),
    .win_rsp_tag     (win_rsp_tag),
    .win_rsp_status  (win_rsp_status),
    .pm_rd_valid     (pm_rd_valid),
    .pm_rd_handle    (pm_rd_handle),
    .pm_rd_half      (pm_rd_half),
    .pm_rd_window    (pm_rd_window),
    .pm_rd_credit    (pm_rd_credit),
    .pm_wr_valid     (pm_wr_valid),
    .pm_wr_handle    (pm_wr_handle),
    .pm_wr_half      (pm_wr_half),
    .pm_wr_data      (pm_wr_data),
    .pm_wr_ecc       (pm_wr_ecc),
    .pm_wr_credit    (pm_wr_credit),
    .pm_fill_valid   (pm_fill_valid),
    .pm_fill_window  (pm_fill_window),
    .pm_fill_half    (pm_fill_half),
    .pm_fill_data    (pm_fill_data),
    .pm_fill_ecc     (pm_fill_ecc),
    .pm_fill_credit  (pm_fill_credit),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_irq         (csr_irq),
    .csr_phase       (csr_phase)
  );

  // ENVIRONMENT

  hc_window_memory memory;
  hc_error_counters counters;
  hc_window_table window_table;
  hc_register_map registers;
  hc_thread_agent threads;
  hc_command_agent commands;
  hc_packet_memory packet_memory;
  hc_csr_master csr;
  hc_ring_agent ring;

  bit env_ready = 0;
  longint edge_count = 0;
  real t_high = 0.417;
  real t_drive = 0.1;
  real t_sample = 0.7;
  string test_name = "workload";
  int seed = 1;

  // Reset bookkeeping, in edges: the last edge before the pin changed.
  longint core_fall = -100;
  longint core_rise = -100;
  longint csr_fall = -100;
  longint csr_rise = -100;
  real core_fraction = 0.5;
  real csr_fraction = 0.5;
  bit zone_active = 1;           // both resets asserted, csr_clk may restart
  longint zone_end = 0;
  bit [8:0] ready_seen = '0;
  logic last_phase = 1'b0;
  longint last_toggle = -1;

  // Windows on their way to release, in the order they were picked.
  int retiring [$];
  bit churn_acquire = 0;
  bit churn_release = 0;
  bit churn_primed = 0;          // enough windows picked ahead to release one every slot
  int churn_pool_min = 40;
  int churn_pool_max = 200;
  int churn_write_ports [$];     // ports of the dirtying writes, any when empty
  int churn_quiet_bank = -1;     // bank that the dirtying writes leave alone
  int handle_counter = 1;
  longint churn_slots = 0;
  longint churn_releases = 0;

  function automatic logic [23:0] next_handle();
    handle_counter++;
    return 24'(handle_counter * 40503 + 24'h100000);
  endfunction

  function automatic bit core_logic_reset(longint at_edge);
    return core_fall >= 0 && at_edge >= core_fall + 6 && (!rst_core_n || at_edge <= core_rise + 5);
  endfunction

  // Edges at which the core logic is in reset and ignores its inputs.
  function automatic bit core_inputs_ignored(longint at_edge);
    return core_fall >= 0 && at_edge >= core_fall + 6 && (!rst_core_n || at_edge <= core_rise + 4);
  endfunction

  function automatic bit csr_port_reset(longint at_edge);
    return core_fall >= 0 && at_edge >= core_fall + 8 && (!rst_core_n || at_edge <= core_rise + 5)
           || csr_fall >= 0 && at_edge >= csr_fall + 8 && (!rst_csr_n || at_edge <= csr_rise + 5);
  endfunction

  function automatic bit csr_domain_reset(longint at_edge);
    return csr_fall >= 0 && at_edge >= csr_fall + 8 && (!rst_csr_n || at_edge <= csr_rise + 5);
  endfunction

  // RESET MONITOR

  function automatic void reset_monitor(longint at_edge);
    if (core_logic_reset(at_edge)) begin
      if (thr_req_ready !== 8'h00 || win_cmd_ready !== 1'b0)
        bench_fail($sformatf("thr_req_ready %h or win_cmd_ready %b high while the core is in reset", thr_req_ready,
                             win_cmd_ready));
      if (pm_fill_credit !== 1'b0 || pm_rd_valid !== 1'b0 || pm_wr_valid !== 1'b0)
        bench_fail("packet-memory output active while the core is in reset");
      if (thr_rsp_valid !== 8'h00 || win_rsp_valid !== 1'b0)
        bench_fail("response more than four cycles after rst_core_n fell");
    end
    if (csr_port_reset(at_edge) && (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0))
      bench_fail("register port ready high while its logic or the core is in reset");
    if (csr_domain_reset(at_edge) && (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0))
      bench_fail("register response valid while the register domain is in reset");

    // Doomed requests may still answer for four cycles; then their logic is in reset.
    if (core_fall >= 0 && !rst_core_n && at_edge == core_fall + 1)
      threads.doom_all();
    if (core_fall >= 0 && at_edge == core_fall + 6) begin
      threads.drop_all();
      window_table.reset();
      memory.forget_all();
      counters.reset();
      threads.pool.delete();
      commands.new_windows.delete();
      retiring.delete();
    end

    // Readiness within eight cycles of the rise.
    if (core_rise > core_fall && core_fall >= 0 && at_edge > core_rise && at_edge <= core_rise + 9) begin
      ready_seen[7:0] = ready_seen[7:0] | thr_req_ready;
      ready_seen[8] = ready_seen[8] | win_cmd_ready;
      if (at_edge == core_rise + 9 && ready_seen != 9'h1ff)
        bench_fail($sformatf("ready not high by the eighth cycle after rst_core_n rose (ports %h, command %b)",
                             ready_seen[7:0], ready_seen[8]));
    end else begin
      ready_seen = '0;
    end
  endfunction

  // CSR_PHASE MONITOR

  function automatic void phase_monitor(longint at_edge, bit toggled);
    if (zone_active || at_edge <= zone_end) begin
      last_toggle = toggled ? at_edge : -1;
      return;
    end
    if (toggled) begin
      if (last_toggle >= 0 && at_edge - last_toggle != 2)
        bench_fail($sformatf("csr_phase toggled after %0d cycles, expected every 2", at_edge - last_toggle));
      last_toggle = at_edge;
    end else if (last_toggle >= 0 && at_edge - last_toggle > 2) begin
      bench_fail("csr_phase stopped toggling");
      last_toggle = at_edge;
    end else if (last_toggle < 0 && at_edge > zone_end + 16) begin
      bench_fail("csr_phase does not toggle after reset");
      last_toggle = at_edge;
    end
  endfunction

  // CYCLE ENGINE

  function automatic void drive_phase();
    bit toggled;
    current_edge = edge_count;
    toggled = csr_phase !== last_phase;
    last_phase = csr_phase;
    phase_monitor(edge_count, toggled);
    if (toggled) begin
      csr.csr_edge(edge_count);
      csr_awvalid = csr.awvalid;
      csr_awaddr = csr.awaddr;
      csr_wvalid = csr.wvalid;
      csr_wdata = csr.wdata;
      csr_wstrb = csr.wstrb;
      csr_bready = csr.bready;
      csr_arvalid = csr.arvalid;
      csr_araddr = csr.araddr;
      csr_rready = csr.rready;
    end
    commands.drive(edge_count + 1, win_cmd_valid, win_cmd_release, win_cmd_handle, win_cmd_window, win_cmd_tag);
    packet_memory.drive(edge_count + 1, rst_core_n, core_inputs_ignored(edge_count + 1), pm_rd_credit, pm_wr_credit, pm_fill_valid, pm_fill_window,
                        pm_fill_half, pm_fill_data, pm_fill_ecc);
    threads.drive(edge_count + 1, thr_req_valid, thr_req_write, thr_req_window, thr_req_offset, thr_req_wdata,
                  thr_req_be, thr_req_tag);
    ring.drive(ring_in_valid, ring_in_data);
  endfunction

  function automatic void sample_phase();
    longint at_edge;
    at_edge = edge_count + 1;
    current_edge = at_edge;
    counters.now = at_edge;
    reset_monitor(at_edge);

    // Outputs are judged once the first reset has acted.
    if (at_edge < 6)
      return;
    commands.sample(at_edge, win_cmd_valid, win_cmd_ready, win_rsp_valid, win_rsp_release, win_rsp_window,
                    win_rsp_tag, win_rsp_status);
    packet_memory.sample(at_edge, rst_core_n, pm_rd_valid, pm_rd_handle, pm_rd_half, pm_rd_window, pm_wr_valid,
                         pm_wr_handle, pm_wr_half, pm_wr_data, pm_wr_ecc, pm_fill_credit);
    threads.sample(at_edge, thr_req_valid, thr_req_ready, thr_rsp_valid, thr_rsp_tag, thr_rsp_data);
    csr.sample(csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rdata, csr_rresp);
    ring.sample(at_edge, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    while (window_table.errors.size() != 0)
      bench_fail(window_table.errors.pop_front());
  endfunction

  initial begin : cycle_engine
    real period;
    period = 0.833;
    if ($value$plusargs("period_ns=%f", period))
      period_ns = period;
    else
      period_ns = 0.833;
    period = period_ns;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      void'($urandom(1));
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_window=%d", trace_window));
    t_high = real'(longint'(period * 500.0)) / 1000.0;
    t_drive = real'(longint'(period * 100.0)) / 1000.0;
    t_sample = real'(longint'(period * 800.0)) / 1000.0;

    memory = new();
    counters = new();
    window_table = new(memory, counters);
    registers = new(counters);
    threads = new(memory, window_table);
    commands = new(window_table, threads);
    packet_memory = new(window_table, commands, threads, registers);
    csr = new(registers);
    ring = new();
    env_ready = 1;

    forever begin
      clk = 1'b1;
      edge_count++;
      #(t_drive);
      drive_phase();
      #(t_high - t_drive);
      clk = 1'b0;
      #(t_sample - t_high);
      sample_phase();
      #(period - t_sample);
    end
  end

  // WATCHDOG

  longint watchdog_cycles = 60000;

  initial begin : watchdog
    wait (env_ready);
    while (edge_count < watchdog_cycles)
      @(posedge clk);
    bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
  end

  `include "hc_tb_tasks.svh"
  `include "hc_tb_tests.svh"

endmodule
