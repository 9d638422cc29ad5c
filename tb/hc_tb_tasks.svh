  // RESET PINS

  // Resets change at a random point inside the cycle after the next edge.
  function automatic real random_fraction();
    return 0.05 + 0.85 * real'($urandom_range(0, 1000)) / 1000.0;
  endfunction

  function automatic void update_zone();
    if (!rst_core_n && !rst_csr_n) begin
      zone_active = 1;
    end else if (zone_active && rst_core_n && rst_csr_n) begin
      zone_active = 0;
      zone_end = edge_count + 12;
    end
  endfunction

  // A release without its own fraction repeats the one of the fall, so that
  // a reset of n cycles is exactly n cycles long.
  task automatic set_core_reset(logic value, real fraction = -1.0);
    if (fraction < 0.0)
      fraction = value ? core_fraction : random_fraction();
    core_fraction = fraction;
    @(posedge clk);
    #(period_ns * fraction);
    rst_core_n = value;
    note($sformatf("rst_core_n %b", value));
    if (!value) begin
      core_fall = edge_count;
      // Commands not yet offered that release windows are stale after the reset.
      for (int i = 0; i < commands.queue.size(); i++)
        if (commands.queue[i].release_command) begin
          commands.queue.delete(i);
          i--;
        end
    end else begin
      core_rise = edge_count;
    end
    update_zone();
  endtask

  task automatic set_csr_reset(logic value, real fraction = -1.0);
    if (fraction < 0.0)
      fraction = value ? csr_fraction : random_fraction();
    csr_fraction = fraction;
    @(posedge clk);
    #(period_ns * fraction);
    rst_csr_n = value;
    note($sformatf("rst_csr_n %b", value));
    if (!value) begin
      csr_fall = edge_count;
      csr.blocked = 1;
      csr.drop_all(edge_count);
      registers.reset_register_domain();
    end else begin
      csr_rise = edge_count;
      csr.blocked = 0;
    end
    update_zone();
  endtask

  // Both pins in one step, for resets that fall or rise together.
  task automatic set_both_resets(logic value, real fraction = -1.0);
    if (fraction < 0.0)
      fraction = value ? core_fraction : random_fraction();
    core_fraction = fraction;
    csr_fraction = fraction;
    @(posedge clk);
    #(period_ns * fraction);
    rst_core_n = value;
    rst_csr_n = value;
    note($sformatf("rst_core_n and rst_csr_n %b", value));
    if (!value) begin
      core_fall = edge_count;
      csr_fall = edge_count;
      csr.blocked = 1;
      csr.drop_all(edge_count);
      registers.reset_register_domain();
      for (int i = 0; i < commands.queue.size(); i++)
        if (commands.queue[i].release_command) begin
          commands.queue.delete(i);
          i--;
        end
    end else begin
      core_rise = edge_count;
      csr_rise = edge_count;
      csr.blocked = 0;
    end
    update_zone();
  endtask

  // WAITING

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_edge(longint target);
    while (edge_count < target)
      @(posedge clk);
  endtask

  task automatic wait_thread(int id, int limit = 4000);
    int waited;
    waited = 0;
    while (!threads.result_done.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("thread request %0d has no response after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_command(int id, int limit = 6000);
    int waited;
    waited = 0;
    while (!commands.result_done.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("window command %0d has no response after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_csr(int id, int limit = 3000);
    int waited;
    waited = 0;
    while (!csr.result_done.exists(id) && !csr.result_dropped.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("register transfer %0d not finished after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  function automatic bit all_idle();
    return threads.idle() && commands.idle() && packet_memory.idle() && csr.idle();
  endfunction

  task automatic settle(int limit = 20000);
    int waited;
    waited = 0;
    while (!all_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("traffic did not drain in %0d cycles (threads %0d, commands %0d, packet memory %0d, registers %0d)",
                             limit, threads.idle(), commands.idle(), packet_memory.idle(), csr.idle()));
        return;
      end
    end
    wait_cycles(16);
  endtask

  // THREAD ACCESS

  task automatic thread_read(int port, int window, int offset, output logic [31:0] data);
    int id;
    id = threads.push(port, 0, window, offset, 32'h0, 4'h0);
    wait_thread(id);
    data = threads.result_data[id];
  endtask

  task automatic thread_write(int port, int window, int offset, logic [31:0] data, logic [3:0] be = 4'hf);
    int id;
    id = threads.push(port, 1, window, offset, data, be);
    wait_thread(id);
  endtask

  // Read every word of a window, so the scoreboard compares it with the model.
  task automatic read_window(int window);
    int id;
    for (int o = 0; o < WORDS; o++)
      id = threads.push(o % PORTS, 0, window, o, 32'h0, 4'h0);
    wait_thread(id);
  endtask

  task automatic write_window(int window);
    int id;
    for (int o = 0; o < WORDS; o++)
      id = threads.push((o + 3) % PORTS, 1, window, o, random_word(), 4'hf);
    wait_thread(id);
  endtask

  // WINDOW COMMANDS

  task automatic acquire_window(logic [23:0] handle, logic [5:0] tag, output win_status_e status,
                                output int window);
    int id;
    id = commands.push_acquire(handle, tag);
    wait_command(id);
    status = commands.result_status[id];
    window = commands.result_window[id];
  endtask

  task automatic release_window(int window, logic [5:0] tag, output win_status_e status);
    int id;
    id = commands.push_release(window, tag);
    wait_command(id);
    status = commands.result_status[id];
  endtask

  task automatic expect_status(string what, win_status_e seen, win_status_e expected);
    if (seen != expected)
      bench_fail($sformatf("%s answered %s, expected %s", what, seen.name(), expected.name()));
  endtask

  // Acquire count windows and put them in the pool.
  task automatic fill_pool(int count);
    int ids [$];
    for (int i = 0; i < count; i++) begin
      while (window_table.acquires.size() + commands.queue.size() >= 32)
        @(posedge clk);
      ids.push_back(commands.push_acquire(next_handle(), commands.fresh_tag()));
    end
    foreach (ids[i])
      wait_command(ids[i]);
    take_new_windows();
  endtask

  function automatic void take_new_windows();
    while (commands.new_windows.size() != 0)
      threads.pool.push_back(commands.new_windows.pop_front());
  endfunction

  // Release every window of the pool; dirty_pct of the halves get a write first.
  task automatic empty_pool(int dirty_pct = 50);
    int ids [$];
    int windows [$];
    int id;
    bit busy;
    windows = threads.pool;
    threads.pool.delete();
    foreach (windows[i])
      for (int h = 0; h < 2; h++)
        if ($urandom_range(0, 99) < dirty_pct)
          id = threads.push($urandom_range(0, 7), 1, windows[i], h*16 + $urandom_range(0, 15), random_word(),
                            4'($urandom_range(1, 15)));
    do begin
      @(posedge clk);
      busy = 0;
      foreach (windows[i])
        if (threads.window_busy[windows[i]] != 0)
          busy = 1;
    end while (busy);
    foreach (windows[i])
      ids.push_back(commands.push_release(windows[i], commands.window_tag[windows[i]]));
    foreach (ids[i]) begin
      wait_command(ids[i]);
      if (commands.result_status[ids[i]] != STATUS_OK)
        bench_fail($sformatf("release of window %0d answered %s, expected OK", commands.result_window[ids[i]],
                             commands.result_status[ids[i]].name()));
    end
  endtask

  // WINDOW CHURN

  function automatic int churn_write_port();
    if (churn_write_ports.size() == 0)
      return $urandom_range(0, 7);
    return churn_write_ports[$urandom_range(0, churn_write_ports.size() - 1)];
  endfunction

  function automatic int churn_offset(int half);
    int offset;
    do
      offset = half*16 + $urandom_range(0, 15);
    while (offset / 2 == churn_quiet_bank);
    return offset;
  endfunction

  // Acquire one window every four cycles and release one every four cycles,
  // each with both halves dirty, as the throughput workload asks.
  function automatic void churn_step();
    int window;
    take_new_windows();
    if (churn_acquire && edge_count % 4 == 0
        && threads.pool.size() + retiring.size() + window_table.acquires.size() < churn_pool_max)
      void'(commands.push_acquire(next_handle(), commands.fresh_tag()));
    if (churn_release && edge_count % 4 == 2) begin
      // Windows are picked well ahead of their release slot, so that their
      // accesses have drained and their halves are dirty when the slot comes.
      while (threads.pool.size() > churn_pool_min && retiring.size() < 12) begin
        window = threads.pool.pop_front();
        retiring.push_back(window);
        for (int h = 0; h < 2; h++)
          if (!window_table.dirty_sure[window][h])
            void'(threads.push(churn_write_port(), 1, window, churn_offset(h), random_word(), 4'hf));
      end
      churn_slots++;
      if (retiring.size() >= 12)
        churn_primed = 1;
      foreach (retiring[i]) begin
        if (!churn_primed)
          break;
        window = retiring[i];
        if (threads.window_busy[window] == 0 && window_table.dirty_sure[window][0] && window_table.dirty_sure[window][1]) begin
          void'(commands.push_release(window, commands.window_tag[window]));
          retiring.delete(i);
          churn_releases++;
          break;
        end
      end
    end
  endfunction

  initial begin : churn
    wait (env_ready);
    forever begin
      @(posedge clk);
      churn_step();
    end
  end

  task automatic churn_stop();
    churn_primed = 0;
    churn_acquire = 0;
    churn_release = 0;
    threads.stop_generators();
  endtask

  // Stop the churn and the generators and release every window left.
  task automatic wind_down();
    int waited;
    churn_stop();
    waited = 0;
    while (retiring.size() != 0 || window_table.acquires.size() != 0 || commands.queue.size() != 0) begin
      churn_release = 1;
      churn_primed = 1;
      churn_pool_min = 1 << 30;
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        bench_fail($sformatf("windows did not drain: %0d retiring (first %0d), %0d acquires in flight, %0d commands queued",
                             retiring.size(), retiring.size() != 0 ? retiring[0] : -1,
                             window_table.acquires.size(), commands.queue.size()));
        return;
      end
    end
    churn_release = 0;
    settle();
    take_new_windows();
    empty_pool();
    settle();
  endtask

  // REGISTER PORT

  task automatic csr_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                           write_order_e order = ORDER_TOGETHER, int gap = 0, int delay = 0);
    int id;
    id = csr.push_write(address, data, strobe, order, gap, delay);
    wait_csr(id);
  endtask

  task automatic csr_read(logic [7:0] address, output logic [31:0] data, input int delay = 0);
    int id;
    id = csr.push_read(address, delay);
    wait_csr(id);
    data = csr.result_data.exists(id) ? csr.result_data[id] : 32'h0;
  endtask

  function automatic void update_status_model();
    registers.status_free = window_table.free_count();
    registers.status_read_credits = packet_memory.slice_read_credits;
    registers.status_write_credits = packet_memory.slice_write_credits;
  endfunction

  // Read a register whose value is settled and compare every bit with the model.
  // A count cleared near an error may hold any value in the slack of the model.
  task automatic csr_expect(logic [7:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] resp;
    int which;
    csr_read(address, data);
    update_status_model();
    registers.read(address, expected, resp);
    case (address)
      REG_CORRECTED, REG_UNCORRECTED: begin
        which = address == REG_CORRECTED ? 0 : 1;
        if (data[31:8] != 0 || !counters.count_agrees(which, data[7:0]))
          bench_fail($sformatf("register %h reads %h, expected %h to %h", address, data, expected,
                               expected + counters.slack[which]));
        else
          counters.settle_count(which, data[7:0]);
      end
      REG_OVERFLOW:
        if (data[31:2] != 0 || !counters.overflow_agrees(data[1:0]))
          bench_fail($sformatf("register %h reads %h, expected %h (bits unsure %b%b)", address, data, expected,
                               counters.overflow_unsure[1], counters.overflow_unsure[0]));
        else
          counters.settle_overflow(data[1:0]);
      default:
        if (data != expected)
          bench_fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    endcase
  endtask

  task automatic check_quiet();
    settle();
    csr_expect(REG_STATUS);
    csr_expect(REG_CORRECTED);
    csr_expect(REG_UNCORRECTED);
    csr_expect(REG_OVERFLOW);
    csr_expect(REG_CONTROL);
    wait_cycles(8);
    if (csr_irq !== registers.irq())
      bench_fail($sformatf("csr_irq is %b, expected %b (OVERFLOW %b, CONTROL %h)", csr_irq, registers.irq(),
                           counters.overflow, registers.control));
  endtask

  task automatic set_reread_limit(int limit);
    csr_write(REG_CONTROL, {22'h0, registers.control[9:8], 4'h0, 4'(limit)}, 4'h3);
  endtask

  // START-UP

  // Both resets from time zero, released apart, then wait for every port.
  task automatic start_up();
    core_fall = 0;
    csr_fall = 0;
    zone_active = 1;
    wait_cycles(20);
    if ($urandom_range(0, 1) == 1) begin
      set_core_reset(1'b1);
      wait_cycles($urandom_range(0, 3));
      set_csr_reset(1'b1);
    end else begin
      set_csr_reset(1'b1);
      wait_cycles($urandom_range(0, 3));
      set_core_reset(1'b1);
    end
    csr.ignore_until = edge_count;
    while (win_cmd_ready !== 1'b1 || thr_req_ready !== 8'hff)
      @(posedge clk);
    csr_expect(REG_ID);
  endtask
