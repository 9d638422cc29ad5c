  // THROUGHPUT

  task automatic test_throughput(int write_pct, int warm_cycles, int measure_cycles);
    longint start_edge;
    longint end_edge;
    longint start_responses;
    longint end_responses;
    longint start_slots;
    longint start_releases;
    int fills;
    int writebacks;
    real length;
    start_up();
    packet_memory.read_delay_min = 2;
    packet_memory.read_delay_max = 4;
    packet_memory.write_delay_min = 2;
    packet_memory.write_delay_max = 6;
    packet_memory.credit_delay_min = 0;
    packet_memory.credit_delay_max = 2;
    churn_pool_min = 40;
    churn_pool_max = 80;
    churn_acquire = 1;
    churn_release = 1;
    threads.start_generators(GENERATE_POOL, write_pct, 100);
    wait_cycles(warm_cycles);

    // The window starts on the four-cycle grid of the commands and spans whole periods.
    while (edge_count % 4 != 0)
      @(posedge clk);
    start_edge = edge_count;
    start_responses = threads.responses;
    start_slots = churn_slots;
    start_releases = churn_releases;
    wait_cycles(measure_cycles);
    if (churn_slots - start_slots != churn_releases - start_releases)
      $display("%0d of %0d release slots found no window ready", churn_slots - start_slots - churn_releases
               + start_releases, churn_slots - start_slots);
    end_edge = edge_count;
    end_responses = threads.responses;

    wind_down();
    check_quiet();

    // Fills and write-backs of the commands accepted inside the window, which all completed.
    fills = 0;
    writebacks = 0;
    foreach (commands.result_accept[id]) begin
      if (commands.result_accept[id] >= start_edge && commands.result_accept[id] < end_edge
          && commands.result_done.exists(id) && commands.result_status[id] == STATUS_OK) begin
        if (commands.result_release[id])
          writebacks++;
        else
          fills++;
      end
    end
    length = real'(end_edge - start_edge);
    $display("write share %0d%%, %0d cycles measured, %0d reads taken and %0d write-back beats in all", write_pct,
             end_edge - start_edge, packet_memory.reads_taken, packet_memory.writeback_beats);
    $display("FIGURE thread_accesses_per_cycle %0.3f", real'(end_responses - start_responses) / length);
    $display("FIGURE fill_windows_per_cycle %0.4f", real'(fills) / length);
    $display("FIGURE writeback_windows_per_cycle %0.4f", real'(writebacks) / length);
  endtask

  // LATENCY

  task automatic test_latency();
    int window;
    int offset;
    int id;
    int latency;
    int worst;
    int claimed_worst;
    bit claimed_hit;
    longint at_edge;
    logic [31:0] data;
    start_up();
    fill_pool(4);
    settle();
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        window = threads.pool[$urandom_range(0, threads.pool.size() - 1)];
        offset = 2*b + $urandom_range(0, 1);

        // Read of a word at rest, then one taken one to four cycles after a
        // write to its bank from another port, so that the write is still in
        // flight or pending when the read is picked.
        for (int step = 0; step < 2; step++) begin
          if (step == 1) begin
            at_edge = edge_count + 2;
            void'(threads.push((p + 1) % PORTS, 1, window, 2*b + $urandom_range(0, 1), random_word(),
                               4'($urandom_range(1, 15)), at_edge));
            id = threads.push(p, 0, window, offset, 32'h0, 4'h0, at_edge + $urandom_range(1, 4));
          end else begin
            id = threads.push(p, 0, window, offset, 32'h0, 4'h0);
          end
          wait_thread(id);
          latency = int'(threads.result_edge[id] - threads.result_accept[id]);
          if (latency > worst)
            worst = latency;
          if (latency != 7)
            bench_fail($sformatf("uncontended read on port %0d bank %0d took %0d cycles, expected 7", p, b, latency));
          wait_cycles(2);
        end
      end
    end

    note("Reads behind a pick that its port did not take");
    for (int n = 0; n < 4*BANKS; n++)
      untaken_pick_drain(n % BANKS);

    note("A write held by the count keeps the pointer");
    for (int n = 0; n < 2*BANKS; n++)
      held_write_keeps_pointer(n % BANKS, n < BANKS ? 0 : $urandom_range(1, PORTS - 1));

    note("Two reads of one bank from one port at consecutive edges");
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 2; i++)
        same_bank_pair(b, $urandom_range(0, PORTS - 1));

    note("Reads of a half claimed by a burst of write-backs");
    claimed_worst = 0;
    for (int half = 0; half < 2; half++)
      for (int readers = 1; readers <= 2; readers++)
        for (int offset = 0; offset < 16; offset++)
          reads_behind_writeback_burst(half, readers, offset, claimed_worst);

    note("Back-to-back traffic on one port, checked for data only.");
    for (int i = 0; i < 200; i++) begin
      window = threads.pool[$urandom_range(0, threads.pool.size() - 1)];
      id = threads.push(0, $urandom_range(0, 1), window, $urandom_range(0, 31), random_word(),
                        4'($urandom_range(0, 15)));
    end
    wait_thread(id);
    thread_read(0, window, 0, data);

    note("Reads of one bank at offsets from a full-rate acquire and release stream");
    reads_under_churn(0, claimed_worst);
    reads_under_churn(1, claimed_worst);
    $display("longest read behind claims %0d cycles", claimed_worst);

    fill_pool(8);
    note("Writes behind two drains in consecutive idle slots");
    for (int n = 0; n < 2*BANKS; n++)
      writes_behind_idle_drains(n % BANKS);

    note("Writes behind a drain that a claim takes back");
    for (int b = 0; b < BANKS; b++) begin
      claimed_hit = 0;
      for (int shift = 8; shift < 24 && !claimed_hit; shift++)
        writes_behind_claimed_drain(b, shift, claimed_hit);
      if (!claimed_hit)
        bench_fail($sformatf("no claim of bank %0d fell on the drain in 16 shifts", b));
    end

    empty_pool();
    check_quiet();
    $display("FIGURE read_latency_cycles %0d", worst);
  endtask

  // RING

  task automatic test_ring();
    start_up();
    ring.valid_pct = 60;
    wait_cycles(400);
    ring.valid_pct = 100;
    wait_cycles(50);

    note("Minimum-length core reset in mid-stream.");
    set_core_reset(1'b0);
    wait_cycles(15);
    set_core_reset(1'b1);
    ring.valid_pct = 25;
    wait_cycles(200);

    set_csr_reset(1'b0);
    wait_cycles(15);
    set_csr_reset(1'b1);
    ring.valid_pct = 90;
    wait_cycles(200);

    set_both_resets(1'b0);
    wait_cycles(15);
    set_both_resets(1'b1);
    ring.valid_pct = 50;
    wait_cycles(300);
    if (ring.beats_checked < 500)
      bench_fail($sformatf("only %0d ring beats checked", ring.beats_checked));
    $display("%0d ring beats checked", ring.beats_checked);
    $display("FIGURE ring_latency_cycles %0d", ring.max_latency);
  endtask

  // COLLISIONS

  typedef struct {
    int window;
    int offset;
  } word_t;

  function automatic word_t word_in_bank(int bank, int window);
    word_t word;
    word.window = window;
    word.offset = 2*bank + $urandom_range(0, 1);
    return word;
  endfunction

  // Distinct pool windows, so that the words of one bank are distinct addresses.
  function automatic bit in_pool(int window);
    foreach (threads.pool[i])
      if (threads.pool[i] == window)
        return 1;
    return 0;
  endfunction

  // Distinct pool windows, so that the words of one bank are distinct
  // addresses; often one bit away from the first, to catch address aliasing.
  function automatic void pick_windows(int count, output int windows [$]);
    int candidate;
    bit taken;
    windows.delete();
    while (windows.size() < count) begin
      candidate = threads.pool[$urandom_range(0, threads.pool.size() - 1)];
      if (windows.size() != 0 && $urandom_range(0, 1) == 1) begin
        candidate = windows[0] ^ (1 << $urandom_range(0, 7));
        if (!in_pool(candidate))
          continue;
      end
      taken = 0;
      foreach (windows[i])
        if (windows[i] == candidate)
          taken = 1;
      if (!taken)
        windows.push_back(candidate);
    end
  endfunction

  // Keep a base window, the eight windows one bit away from it and random others.
  task automatic keep_diverse_pool(int count);
    int base;
    int keep [$];
    int candidate;
    base = $urandom_range(0, 255);
    keep.push_back(base);
    for (int k = 0; k < 8; k++)
      keep.push_back(base ^ (1 << k));
    while (keep.size() < count) begin
      candidate = $urandom_range(0, 255);
      if (!(candidate inside {keep}))
        keep.push_back(candidate);
    end
    threads.pool.delete();
    for (int w = 0; w < WINDOWS; w++)
      if (!(w inside {keep}) && window_table.state[w] == WIN_VALID)
        threads.pool.push_back(w);
    empty_pool(30);
    threads.pool = keep;
  endtask

  function automatic int other_port(int port);
    return (port + 1 + $urandom_range(0, PORTS - 2)) % PORTS;
  endfunction

  function automatic void write_at(int port, word_t word, longint at_edge);
    void'(threads.push(port, 1, word.window, word.offset, random_word(), 4'($urandom_range(1, 15)), at_edge));
  endfunction

  function automatic int read_at(int port, word_t word, longint at_edge);
    return threads.push(port, 0, word.window, word.offset, 32'h0, 4'h0, at_edge);
  endfunction

  function automatic void expect_latency(string what, int id, longint accept_edge, int latency);
    if (threads.result_accept[id] != accept_edge)
      bench_fail($sformatf("%s accepted at edge %0d, offered for edge %0d", what, threads.result_accept[id],
                           accept_edge));
    else if (threads.result_edge[id] - accept_edge != latency)
      bench_fail($sformatf("%s took %0d cycles, expected %0d", what, threads.result_edge[id] - accept_edge,
                           latency));
  endfunction

  // Both banks pick port P in the cycle before edge 3 and P takes bank A's,
  // so the other pick must drain the bank's only pending entry. The read at
  // edge 6 then finds room and is picked at once.
  task automatic untaken_pick_drain(int bank);
    int windows [$];
    int other_bank;
    int port;
    int writer;
    int second_writer;
    int reader;
    int first_id;
    int second_id;
    int late_id;
    longint start;
    word_t pending;
    word_t fresh;
    word_t elsewhere;
    while (!threads.idle())
      @(posedge clk);
    wait_cycles(8);
    pick_windows(2, windows);
    pending = word_in_bank(bank, windows[0]);
    fresh = word_in_bank(bank, windows[1]);
    other_bank = (bank + 1 + $urandom_range(0, BANKS - 2)) % BANKS;
    elsewhere = word_in_bank(other_bank, threads.pool[$urandom_range(0, threads.pool.size() - 1)]);
    port = $urandom_range(0, PORTS - 3);
    writer = other_port(port);
    second_writer = random_range(port + 1, PORTS - 1);
    do
      reader = $urandom_range(0, PORTS - 1);
    while (reader == port || reader == second_writer);

    start = edge_count + 3;
    write_at(writer, pending, start - 1);
    first_id = read_at(port, elsewhere, start);
    second_id = read_at(port, elsewhere, start + 1);
    void'(read_at(port, pending, start + 2));
    write_at(second_writer, fresh, start + 4);
    late_id = read_at(reader, fresh, start + 6);
    wait_thread(late_id);
    wait_thread(second_id);
    expect_latency($sformatf("read of bank %0d on idle port %0d", other_bank, port), first_id, start, 7);
    expect_latency($sformatf("read of bank %0d passed over for port %0d", other_bank, port), second_id, start + 1, 8);
    expect_latency($sformatf("read of bank %0d after an untaken pick became a drain", bank), late_id, start + 6, 7);
    while (!threads.idle())
      @(posedge clk);
  endtask

  // Two writes fill the count, so the write of port H, first from the
  // pointer, is held while a read of a later port is picked. Two drains
  // follow in consecutive cycles, and in the first cycle with an entry free
  // the held write is picked, then the write of a port after the reader.
  task automatic held_write_keeps_pointer(int bank, int rotation);
    int windows [$];
    int reader;
    int competitor;
    int held_id;
    int competitor_id;
    int read_id;
    longint start;
    while (!threads.idle())
      @(posedge clk);
    wait_cycles(8);
    pick_windows(4, windows);
    reader = $urandom_range(2, 5);
    competitor = random_range(reader + 1, 7);

    start = edge_count + 3;
    write_at((7 + rotation) % PORTS, word_in_bank(bank, windows[0]), start);
    write_at(rotation, word_in_bank(bank, windows[1]), start + 1);
    held_id = threads.push((1 + rotation) % PORTS, 1, windows[2], 2*bank + $urandom_range(0, 1), random_word(),
                           4'($urandom_range(1, 15)), start + 2);
    read_id = read_at((reader + rotation) % PORTS, word_in_bank(bank, windows[$urandom_range(0, 3)]), start + 2);
    competitor_id = threads.push((competitor + rotation) % PORTS, 1, windows[3], 2*bank + $urandom_range(0, 1),
                                 random_word(), 4'($urandom_range(1, 15)), start + 2);
    wait_thread(held_id);
    wait_thread(competitor_id);
    expect_latency($sformatf("read of bank %0d while the count holds writes", bank), read_id, start + 2, 7);
    expect_latency($sformatf("write of bank %0d held by the count", bank), held_id, start + 2, 10);
    expect_latency($sformatf("write of bank %0d behind the held write", bank), competitor_id, start + 2, 11);
    while (!threads.idle())
      @(posedge clk);
  endtask

  // X and Y leave stage 2 at edges 3 and 4 and drain in the idle slots of the
  // next two cycles, the second while the first is still in stage 1. Both
  // entries are out of the count when the writes at edges 5 and 6 are picked,
  // so neither of them waits.
  task automatic writes_behind_idle_drains(int bank);
    int windows [$];
    int ports [$];
    int offsets [4] = '{0, 1, 5, 6};
    int ids [4];
    longint start;
    while (!threads.idle())
      @(posedge clk);
    wait_cycles(8);
    pick_windows(4, windows);
    for (int p = 0; p < PORTS; p++)
      ports.push_back(p);
    ports.shuffle();

    start = edge_count + 3;
    for (int k = 0; k < 4; k++)
      ids[k] = threads.push(ports[k], 1, windows[k], 2*bank + $urandom_range(0, 1), random_word(),
                            4'($urandom_range(1, 15)), start + offsets[k]);
    for (int k = 0; k < 4; k++)
      wait_thread(ids[k]);
    for (int k = 0; k < 4; k++)
      expect_latency($sformatf("write of bank %0d at edge %0d behind two idle drains", bank, offsets[k]),
                     ids[k], start + offsets[k], 7);
    while (!threads.idle())
      @(posedge clk);
  endtask

  // One write-back claim on the bank's half, at a swept shift from the
  // writes. X and Y drain in the cycles before edges 4 and 5, and a claim in
  // the cycle before edge 6 takes back the drain of Y, which is then older
  // than Z and drained again ahead of it. The read of another bank of the
  // half at edge 4 answers at 8 cycles exactly when the claim fell in that
  // cycle, and every write must then answer at 7 cycles.
  task automatic writes_behind_claimed_drain(int bank, int shift, output bit hit);
    int half;
    int probe_bank;
    int window;
    int windows [$];
    int ports [$];
    int offsets [5] = '{0, 1, 5, 9, 10};
    int ids [5];
    int probe_id;
    int release_id;
    int probe_latency;
    longint start;
    half = bank / 8;
    probe_bank = 8*half + (bank % 8 + 1 + $urandom_range(0, 6)) % 8;
    if (threads.pool.size() < 6)
      fill_pool(8);
    while (!threads.idle())
      @(posedge clk);

    // Window with one dirty half
    window = threads.pool[$urandom_range(0, threads.pool.size() - 1)];
    threads.pool_remove(window);
    void'(threads.push(PORTS - 1, 1, window, 16*half + $urandom_range(0, 15), random_word(), 4'hf));
    while (!threads.idle())
      @(posedge clk);
    wait_cycles(8);

    pick_windows(5, windows);
    for (int p = 0; p < PORTS; p++)
      ports.push_back(p);
    ports.shuffle();
    start = edge_count + 3;
    release_id = commands.push_release(window, commands.window_tag[window], start + shift);
    for (int k = 0; k < 5; k++)
      ids[k] = threads.push(ports[k], 1, windows[k], 2*bank + $urandom_range(0, 1), random_word(),
                            4'($urandom_range(1, 15)), start + 16 + offsets[k]);
    probe_id = read_at(ports[5], word_in_bank(probe_bank, windows[0]), start + 16 + 4);
    for (int k = 0; k < 5; k++)
      wait_thread(ids[k]);
    wait_thread(probe_id);
    wait_command(release_id);
    expect_status("release behind the claimed drain", commands.result_status[release_id], STATUS_OK);

    probe_latency = int'(threads.result_edge[probe_id] - threads.result_accept[probe_id]);
    if (probe_latency > 8)
      bench_fail($sformatf("read of bank %0d behind one claim took %0d cycles, bound 8", probe_bank, probe_latency));
    hit = probe_latency == 8;
    if (hit)
      for (int k = 0; k < 5; k++)
        expect_latency($sformatf("write of bank %0d at edge %0d behind a claimed drain", bank, offsets[k]),
                       ids[k], start + 16 + offsets[k], 7);
  endtask

  // Offsets 2k and 2k+1 from one port at consecutive edges. The bank serves
  // the port at most every second cycle, so the second answers two cycles
  // after the first.
  task automatic same_bank_pair(int bank, int port);
    int window;
    int first_id;
    int second_id;
    longint start;
    while (!threads.idle())
      @(posedge clk);
    wait_cycles(8);
    window = threads.pool[$urandom_range(0, threads.pool.size() - 1)];
    start = edge_count + 3;
    first_id = threads.push(port, 0, window, 2*bank, 32'h0, 4'h0, start);
    second_id = threads.push(port, 0, window, 2*bank + 1, 32'h0, 4'h0, start + 1);
    wait_thread(second_id);
    wait_thread(first_id);
    expect_latency($sformatf("first of two reads of bank %0d on port %0d", bank, port), first_id, start, 7);
    if (threads.result_edge[second_id] != threads.result_edge[first_id] + 2)
      bench_fail($sformatf("second read of bank %0d on port %0d answered at edge %0d, the first at edge %0d",
                           bank, port, threads.result_edge[second_id], threads.result_edge[first_id]));
  endtask

  // Reads of one bank alone or from two ports at once, taken at an offset
  // from a stream of claims on its half. Each claim can cost a pick one
  // slot, so the bound is the uncontended latency plus the claims that can
  // fall on the read, plus one slot for the second port.
  task automatic claimed_reads(int bank, int window, int readers, longint at_edge, int bound, string what,
                               inout int worst);
    int ports [$];
    int ids [2];
    int latency;
    int port;
    ports.delete();
    while (ports.size() < readers) begin
      port = $urandom_range(0, PORTS - 3);
      if (!(port inside {ports}))
        ports.push_back(port);
    end
    foreach (ports[i])
      ids[i] = threads.push(ports[i], 0, window, 2*bank + $urandom_range(0, 1), 32'h0, 4'h0, at_edge);
    foreach (ports[i])
      wait_thread(ids[i]);
    foreach (ports[i]) begin
      latency = int'(threads.result_edge[ids[i]] - threads.result_accept[ids[i]]);
      if (latency > worst)
        worst = latency;
      if (threads.result_accept[ids[i]] != at_edge)
        bench_fail($sformatf("%s: read of port %0d accepted at edge %0d, offered for edge %0d", what, ports[i],
                             threads.result_accept[ids[i]], at_edge));
      else if (latency > bound)
        bench_fail($sformatf("%s: read of bank %0d on port %0d (%0d reading) took %0d cycles, bound %0d", what,
                             bank, ports[i], readers, latency, bound));
    end
  endtask

  // Four windows dirty in both halves, released in consecutive cycles with
  // no fill in flight, give four write-back claims on each half. A read of
  // one bank of a half is taken at offsets 0 to 15 from the first release.
  task automatic reads_behind_writeback_burst(int half, int readers, int offset, inout int worst);
    int windows [$];
    int bank;
    int window;
    int ids [$];
    longint start;
    if (threads.pool.size() < 6)
      fill_pool(8);
    while (!threads.idle())
      @(posedge clk);
    bank = 8*half + $urandom_range(0, 7);
    window = threads.pool[0];
    for (int i = 0; i < 4; i++)
      windows.push_back(threads.pool[1 + i]);
    foreach (windows[i]) begin
      threads.pool_remove(windows[i]);
      for (int h = 0; h < 2; h++)
        void'(threads.push(PORTS - 1, 1, windows[i], 16*h + 2*((bank + 1 + $urandom_range(0, 6)) % 8)
                           + $urandom_range(0, 1), random_word(), 4'hf));
    end
    while (!threads.idle())
      @(posedge clk);
    wait_cycles(8);

    start = edge_count + 3;
    foreach (windows[i])
      ids.push_back(commands.push_release(windows[i], commands.window_tag[windows[i]], start + i));
    claimed_reads(bank, window, readers, start + offset, 7 + 4 + readers - 1,
                  $sformatf("write-back burst, offset %0d", offset), worst);
    foreach (ids[i]) begin
      wait_command(ids[i]);
      expect_status($sformatf("release %0d of the burst", i), commands.result_status[ids[i]], STATUS_OK);
    end
  endtask

  // Acquires and releases at the full rate with packet memory at a nominal
  // delay of three cycles, so that each half takes two claims in every four
  // cycles on average. Reads of one bank go at twelve consecutive offsets of
  // an eight-cycle grid.
  // The packet memory still adds a cycle to some beats and may return ready
  // beats out of order. Such a fill claim moves two cycles later, so a half
  // can take four claims in five cycles, though never three in a row. The
  // n-th of n readers waits for the n-th cycle that no claim takes, with at
  // most two claims ahead of the first such cycle and four ahead of the
  // second.
  task automatic reads_under_churn(int half, inout int worst);
    int bank;
    int window;
    int acquired;
    int released;
    longint base;
    longint at_edge;
    bank = 8*half + $urandom_range(0, 7);
    window = threads.pool[$urandom_range(0, threads.pool.size() - 1)];
    threads.pool_remove(window);
    packet_memory.read_delay_min = 3;
    packet_memory.read_delay_max = 3;
    packet_memory.write_delay_min = 3;
    packet_memory.write_delay_max = 3;
    packet_memory.credit_delay_min = 1;
    packet_memory.credit_delay_max = 1;
    churn_write_ports = '{PORTS - 2, PORTS - 1};
    churn_quiet_bank = bank;
    churn_pool_min = 16;
    churn_pool_max = 64;
    fill_pool(24);
    churn_acquire = 1;
    churn_release = 1;
    wait_cycles(300);

    acquired = commands.acquire_ok_count;
    released = commands.release_ok_count;
    base = edge_count;
    for (int k = 0; k < 12; k++) begin
      for (int readers = 1; readers <= 2; readers++) begin
        at_edge = edge_count + 3;
        while ((at_edge - base) % 8 != k % 8)
          at_edge++;
        claimed_reads(bank, window, readers, at_edge, 7 + 2*readers + readers - 1,
                      $sformatf("full-rate churn, offset %0d", k), worst);
        wait_cycles($urandom_range(1, 3));
      end
    end
    acquired = commands.acquire_ok_count - acquired;
    released = commands.release_ok_count - released;
    if (4*acquired < edge_count - base - 16 || 4*released < edge_count - base - 16)
      bench_fail($sformatf("churn gave %0d fills and %0d write-backs in %0d cycles", acquired, released,
                           edge_count - base));

    wind_down();
    churn_write_ports.delete();
    churn_quiet_bank = -1;
    threads.pool.push_back(window);
  endtask

  // Entries X and Y pending, a drain, then X and Z written in consecutive
  // cycles from other ports; a lost write shows as stale data in the reads.
  task automatic pending_pair_then_two(int repeats);
    int windows [$];
    int bank;
    int port;
    int gap;
    int id;
    word_t x;
    word_t y;
    word_t z;
    longint at_edge;
    for (int n = 0; n < repeats; n++) begin
      pick_windows(3, windows);
      bank = n % BANKS;
      x = word_in_bank(bank, windows[0]);
      y = word_in_bank(bank, windows[1]);
      z = word_in_bank(bank, windows[2]);
      gap = $urandom_range(0, 3);
      at_edge = edge_count + 2;
      port = $urandom_range(0, PORTS - 1);
      write_at(port, x, at_edge);
      port = other_port(port);
      write_at(port, y, at_edge + 1);
      port = other_port(port);
      write_at(port, x, at_edge + 2 + gap);
      port = other_port(port);
      write_at(port, z, at_edge + 3 + gap);
      if ($urandom_range(0, 1) == 1)
        void'(read_at(other_port(port), y, at_edge + 3 + gap));
      at_edge = at_edge + 4 + gap + $urandom_range(0, 12);
      id = read_at($urandom_range(0, 7), x, at_edge);
      id = read_at($urandom_range(0, 7), y, at_edge + $urandom_range(0, 2));
      id = read_at($urandom_range(0, 7), z, at_edge + $urandom_range(0, 2));
      wait_cycles($urandom_range(0, 8));
    end
    while (!threads.idle())
      @(posedge clk);
  endtask

  // A read of X just ahead of a drain, then writes to Y and Z at the same bank.
  task automatic read_before_drain(int repeats);
    int windows [$];
    int bank;
    int port;
    word_t x;
    word_t y;
    word_t z;
    longint at_edge;
    for (int n = 0; n < repeats; n++) begin
      pick_windows(3, windows);
      bank = n % BANKS;
      x = word_in_bank(bank, windows[0]);
      y = word_in_bank(bank, windows[1]);
      z = word_in_bank(bank, windows[2]);
      at_edge = edge_count + 2;
      port = $urandom_range(0, PORTS - 1);
      write_at(port, x, at_edge);
      write_at(other_port(port), y, at_edge + $urandom_range(0, 1));
      at_edge = at_edge + 2 + $urandom_range(0, 3);
      port = $urandom_range(0, PORTS - 1);
      void'(read_at(port, x, at_edge));
      port = other_port(port);
      write_at(port, y, at_edge + $urandom_range(0, 1));
      write_at(other_port(port), z, at_edge + 1 + $urandom_range(0, 1));
      at_edge = at_edge + 4 + $urandom_range(0, 8);
      void'(read_at($urandom_range(0, 7), x, at_edge));
      void'(read_at($urandom_range(0, 7), y, at_edge));
      void'(read_at($urandom_range(0, 7), z, at_edge + 1));
      wait_cycles($urandom_range(0, 8));
    end
    while (!threads.idle())
      @(posedge clk);
  endtask

  // Random bursts from several ports at one bank with random spacing.
  task automatic bank_bursts(int repeats);
    int windows [$];
    word_t words [4];
    int bank;
    int count;
    longint at_edge;
    word_t word;
    for (int n = 0; n < repeats; n++) begin
      pick_windows(4, windows);
      bank = n % BANKS;
      for (int i = 0; i < 4; i++)
        words[i] = word_in_bank(bank, windows[i]);
      // Both halves of one 64-bit word now and then.
      if ($urandom_range(0, 3) == 0) begin
        words[1].window = words[0].window;
        words[1].offset = words[0].offset ^ 1;
      end
      count = $urandom_range(3, 8);
      at_edge = edge_count + 2;
      for (int i = 0; i < count; i++) begin
        word = words[$urandom_range(0, 3)];
        if ($urandom_range(0, 99) < 70)
          write_at($urandom_range(0, 7), word, at_edge);
        else
          void'(read_at($urandom_range(0, 7), word, at_edge));
        at_edge = at_edge + $urandom_range(0, 2);
      end
      at_edge = at_edge + $urandom_range(0, 10);
      for (int i = 0; i < 4; i++)
        void'(read_at($urandom_range(0, 7), words[i], at_edge + $urandom_range(0, 3)));
      wait_cycles($urandom_range(0, 6));
    end
    while (!threads.idle())
      @(posedge clk);
  endtask

  // Offsets 6 and 7 of one window share the 64-bit word of bank 3.
  task automatic same_word_halves(int repeats);
    int window;
    int bank;
    int port;
    longint at_edge;
    word_t low;
    word_t high;
    for (int n = 0; n < repeats; n++) begin
      window = threads.pool[$urandom_range(0, threads.pool.size() - 1)];
      bank = n == 0 ? 3 : n % BANKS;
      low.window = window;
      low.offset = 2*bank;
      high.window = window;
      high.offset = 2*bank + 1;
      at_edge = edge_count + 2;
      port = $urandom_range(0, PORTS - 1);
      write_at(port, low, at_edge);
      case (n % 3)
        0: write_at(port, high, at_edge + 1);
        1: write_at(other_port(port), high, at_edge);
        default: write_at(other_port(port), high, at_edge + 1);
      endcase
      void'(read_at($urandom_range(0, 7), low, at_edge + 2 + $urandom_range(0, 3)));
      void'(read_at($urandom_range(0, 7), high, at_edge + 2 + $urandom_range(0, 3)));
      wait_cycles($urandom_range(0, 4));
    end
    while (!threads.idle())
      @(posedge clk);
  endtask

  // Three writes from three ports to bank 5 in consecutive slots, and in one cycle.
  task automatic three_writers(int repeats);
    int windows [$];
    int port;
    longint at_edge;
    for (int n = 0; n < repeats; n++) begin
      pick_windows(3, windows);
      at_edge = edge_count + 2;
      port = $urandom_range(0, PORTS - 1);
      for (int i = 0; i < 3; i++) begin
        write_at((port + i) % PORTS, word_in_bank(5, windows[i]), n % 2 == 0 ? at_edge + i : at_edge);
      end
      for (int i = 0; i < 3; i++)
        void'(read_at($urandom_range(0, 7), word_in_bank(5, windows[i]), at_edge + 4 + i));
      wait_cycles($urandom_range(2, 6));
    end
    while (!threads.idle())
      @(posedge clk);
  endtask

  // Every port at one word in the same cycle, writes and reads mixed.
  task automatic one_word_all_ports(int repeats);
    word_t word;
    longint at_edge;
    for (int n = 0; n < repeats; n++) begin
      word.window = threads.pool[$urandom_range(0, threads.pool.size() - 1)];
      word.offset = $urandom_range(0, 31);
      at_edge = edge_count + 2;
      for (int p = 0; p < PORTS; p++) begin
        if (n % 2 == 0 || $urandom_range(0, 1) == 1)
          void'(threads.push(p, 1, word.window, word.offset, random_word(), 4'($urandom_range(0, 15)), at_edge));
        else
          void'(read_at(p, word, at_edge));
      end
      for (int p = 0; p < PORTS; p++)
        void'(read_at(p, word, at_edge + 1));
      wait_cycles($urandom_range(4, 12));
    end
    while (!threads.idle())
      @(posedge clk);
  endtask

  // One port writes the word of the oldest pending entry every cycle while
  // another port's write waits for an entry; the waiting write is bounded.
  task automatic oldest_entry_hog(int repeats);
    int windows [$];
    int bank;
    int id;
    int latency;
    word_t x;
    word_t y;
    word_t z;
    longint at_edge;
    for (int n = 0; n < repeats; n++) begin
      pick_windows(3, windows);
      bank = n % BANKS;
      x = word_in_bank(bank, windows[0]);
      y = word_in_bank(bank, windows[1]);
      z = word_in_bank(bank, windows[2]);
      at_edge = edge_count + 2;
      write_at(1, x, at_edge);
      write_at(2, y, at_edge + 1);
      for (int i = 0; i < 80; i++)
        write_at(0, x, at_edge + 2 + i);
      id = threads.push(3, 1, z.window, z.offset, random_word(), 4'hf, at_edge + 3);
      wait_thread(id);
      latency = int'(threads.result_edge[id] - threads.result_accept[id]);
      if (latency > 64)
        bench_fail($sformatf("write to bank %0d waited %0d cycles behind a port writing the oldest entry", bank,
                             latency));
      while (!threads.idle())
        @(posedge clk);
      void'(read_at(4, x, 0));
      void'(read_at(5, y, 0));
      void'(read_at(6, z, 0));
      while (!threads.idle())
        @(posedge clk);
    end
  endtask

  // Ports 1 to 3 write one bank in every cycle that they are ready, each
  // write to a window that no recent write used, while port 0 reads the
  // bank. Every write of port 3 must answer within 64 cycles.
  task automatic three_writers_one_reader(int bank, int writes);
    int last_id [4];
    int latency;
    int worst;
    int window;
    int ids [$];
    word_t written [$];
    word_t word;
    for (int i = 0; i < writes; i++) begin
      for (int p = 1; p < 4; p++) begin
        word = word_in_bank(bank, threads.pool[(3*i + p) % threads.pool.size()]);
        written.push_back(word);
        last_id[p] = threads.push(p, 1, word.window, word.offset, random_word(), 4'($urandom_range(1, 15)));
        if (p == 3)
          ids.push_back(last_id[p]);
      end
    end
    for (int i = 0; i < 2*writes; i++) begin
      window = threads.pool[$urandom_range(0, threads.pool.size() - 1)];
      last_id[0] = read_at(0, word_in_bank(bank, window), 0);
    end
    foreach (ids[i])
      wait_thread(ids[i]);
    worst = 0;
    foreach (ids[i]) begin
      latency = int'(threads.result_edge[ids[i]] - threads.result_accept[ids[i]]);
      if (latency > worst)
        worst = latency;
    end
    if (worst > 64)
      bench_fail($sformatf("bank %0d: a write of port 3 waited %0d cycles with ports 1 and 2 writing and port 0 reading",
                           bank, worst));
    while (!threads.idle())
      @(posedge clk);
    foreach (written[i])
      void'(read_at(4 + i % 4, written[i], 0));
    while (!threads.idle())
      @(posedge clk);
  endtask

  // One pending entry in a bank with nothing else to do, so that its drain
  // is chosen, then writes to three other windows of the bank from three
  // ports in consecutive cycles, at offsets 1 to 8 from the first write.
  task automatic idle_entry_then_three(int repeats);
    int windows [$];
    int bank;
    int port;
    int gap;
    word_t words [4];
    longint at_edge;
    for (int n = 0; n < repeats; n++) begin
      while (!threads.idle())
        @(posedge clk);
      wait_cycles(6);
      pick_windows(4, windows);
      bank = n % BANKS;
      gap = 1 + (n / BANKS) % 8;
      foreach (words[i])
        words[i] = word_in_bank(bank, windows[i]);
      at_edge = edge_count + 2;
      port = $urandom_range(0, PORTS - 1);
      write_at(port, words[0], at_edge);
      for (int i = 1; i < 4; i++) begin
        port = other_port(port);
        write_at(port, words[i], at_edge + gap + i - 1);
      end
      at_edge = at_edge + gap + 3 + $urandom_range(0, 6);
      foreach (words[i])
        void'(read_at($urandom_range(0, 7), words[i], at_edge + $urandom_range(0, 2)));
    end
    while (!threads.idle())
      @(posedge clk);
  endtask

  // One port queues writes to two banks of a window, and a write to a third
  // bank follows two to five edges after the first, so that one of them is
  // the edge where the first leaves. Every other pass another port reads
  // the first bank at the same edge, which can move that edge by one. The
  // whole window is read back.
  task automatic third_entry_on_leave(int repeats);
    int banks [$];
    int window;
    int port;
    int bank;
    longint at_edge;
    for (int n = 0; n < repeats; n++) begin
      while (!threads.idle())
        @(posedge clk);
      wait_cycles(6);
      banks.delete();
      while (banks.size() < 3) begin
        bank = $urandom_range(0, BANKS - 1);
        if (!(bank inside {banks}))
          banks.push_back(bank);
      end
      window = threads.pool[$urandom_range(0, threads.pool.size() - 1)];
      port = $urandom_range(0, PORTS - 1);
      at_edge = edge_count + 3;
      if (n % 8 >= 4)
        void'(read_at(other_port(port), word_in_bank(banks[0], window), at_edge));
      write_at(port, word_in_bank(banks[0], window), at_edge);
      write_at(port, word_in_bank(banks[1], window), at_edge + 1);
      write_at(port, word_in_bank(banks[2], window), at_edge + 2 + n % 4);
      while (!threads.idle())
        @(posedge clk);
      read_window(window);
    end
  endtask

  // A stale write to a free window waits in its bank while readers keep the
  // bank busy, the window is acquired and filled, then the bank goes idle.
  // The new packet must not see the old write.
  task automatic stale_write_then_fill(int repeats);
    int target;
    int other;
    int bank;
    int half;
    int id;
    int acquire_id;
    logic [5:0] tag;
    win_status_e status;
    for (int n = 0; n < repeats; n++) begin
      target = threads.pool[$urandom_range(0, 7)];
      threads.pool_remove(target);
      release_window(target, commands.window_tag[target], status);
      expect_status("release before the stale write", status, STATUS_OK);
      other = threads.pool[$urandom_range(0, threads.pool.size() - 1)];
      bank = n % BANKS;
      half = bank / 8;

      threads.generate_mode = GENERATE_HOT;
      threads.hot_window.delete();
      threads.hot_offset.delete();
      foreach (threads.pool[i])
        if (threads.pool[i] != target)
          threads.hot_window.push_back(threads.pool[i]);
      threads.hot_offset.push_back(2*bank);
      threads.hot_offset.push_back(2*bank + 1);
      threads.write_pct = 0;
      threads.offer_pct = 100;
      for (int p = 1; p < PORTS; p++)
        threads.generate_enable[p] = 1;
      wait_cycles(4);

      id = threads.push(0, 1, target, 2*bank + $urandom_range(0, 1), random_word(), 4'hf);
      id = threads.push(0, 1, other, 2*bank + $urandom_range(0, 1), random_word(), 4'hf);
      wait_thread(id);
      tag = commands.fresh_tag();
      acquire_id = commands.push_acquire(next_handle(), tag);
      while (!(window_table.acquire_of[target] != null && window_table.acquire_of[target].landed[half])
             && !commands.result_done.exists(acquire_id))
        @(posedge clk);
      wait_cycles($urandom_range(0, 6));
      threads.stop_generators();
      wait_command(acquire_id);
      if (commands.result_window[acquire_id] != target)
        bench_fail($sformatf("acquire took window %0d, window %0d was the lowest free",
                             commands.result_window[acquire_id], target));
      while (!threads.idle())
        @(posedge clk);
      take_new_windows();
      read_window(target);
    end
  endtask

  // Each port writes one word of its own bank of a window in every slot that
  // the bank gives it, from before the window is acquired until the acquire
  // answers, so that some write meets the fill inside the bank. Such a write
  // may land or be overwritten, but the other half of its 64-bit word must
  // hold the filled data once the window is VALID.
  task automatic writes_across_fill(int repeats);
    int target;
    int half;
    int parity;
    int acquire_id;
    int cycle;
    int start;
    win_status_e status;
    for (int n = 0; n < repeats; n++) begin
      target = threads.pool[$urandom_range(0, threads.pool.size() - 1)];
      threads.pool_remove(target);
      release_window(target, commands.window_tag[target], status);
      expect_status("release before the writes across a fill", status, STATUS_OK);
      half = n % 2;
      parity = (n / 2) % 2;
      acquire_id = 0;
      cycle = 0;
      start = $urandom_range(4, 7);
      while (acquire_id == 0 || !commands.result_done.exists(acquire_id)) begin
        if (cycle == start)
          acquire_id = commands.push_acquire(next_handle(), commands.fresh_tag());
        for (int p = 0; p < PORTS; p++)
          if (threads.queue[p].size() < 2)
            void'(threads.push(p, 1, target, 2*(8*half + p) + parity, random_word(), 4'($urandom_range(1, 15))));
        @(posedge clk);
        cycle++;
      end
      while (!threads.idle())
        @(posedge clk);
      if (commands.result_window[acquire_id] != target)
        bench_fail($sformatf("acquire took window %0d, window %0d was the only free one",
                             commands.result_window[acquire_id], target));
      take_new_windows();
      read_window(target);
    end
  endtask

  task automatic test_collide();
    int banks [2];
    start_up();
    fill_pool(256);
    settle();
    stale_write_then_fill(12);
    writes_across_fill(32);
    keep_diverse_pool(32);
    pending_pair_then_two(300);
    read_before_drain(200);
    three_writers(40);
    same_word_halves(60);
    one_word_all_ports(40);
    bank_bursts(600);
    oldest_entry_hog(16);
    for (int b = 0; b < BANKS; b++)
      three_writers_one_reader(b, 24);
    idle_entry_then_three(8*BANKS);
    third_entry_on_leave(64);

    note("Random traffic on a few words of two banks");
    for (int phase = 0; phase < 4; phase++) begin
      threads.hot_window.delete();
      threads.hot_offset.delete();
      for (int i = 0; i < 3; i++)
        threads.hot_window.push_back(threads.pool[i == 0 ? 0 : $urandom_range(1, 8)]);
      banks[0] = $urandom_range(0, BANKS - 1);
      banks[1] = $urandom_range(0, BANKS - 1);
      for (int i = 0; i < 2; i++) begin
        threads.hot_offset.push_back(2*banks[i]);
        threads.hot_offset.push_back(2*banks[i] + 1);
      end
      threads.start_generators(GENERATE_HOT, 60, 70);
      wait_cycles(800);
      threads.stop_generators();
      settle();
      foreach (threads.hot_window[i])
        read_window(threads.hot_window[i]);
    end
    empty_pool();
    check_quiet();
  endtask

  // ERROR CORRECTION

  task automatic acquire_and_check(logic [23:0] handle, win_status_e expected, output int window);
    win_status_e status;
    acquire_window(handle, commands.fresh_tag(), status, window);
    expect_status($sformatf("acquire of handle %h", handle), status, expected);
    if (status == STATUS_OK)
      read_window(window);
  endtask

  task automatic release_clean(int window);
    win_status_e status;
    release_window(window, commands.window_tag[window], status);
    expect_status($sformatf("release of window %0d", window), status, STATUS_OK);
  endtask

  function automatic hc_acquire acquire_with_handle(logic [23:0] handle);
    foreach (window_table.acquires[i])
      if (window_table.acquires[i].handle == handle)
        return window_table.acquires[i];
    return null;
  endfunction

  // One half fails every landing while the other is re-read slowly, and an
  // acquire comes in behind it; the second packet's data must be its own.
  task automatic exhaust_half(int failing_half, int behind_delay);
    logic [23:0] first_handle;
    logic [23:0] second_handle;
    hc_acquire first;
    int first_id;
    int second_id;
    int other_half;
    other_half = 1 - failing_half;
    first_handle = next_handle();
    second_handle = next_handle();
    for (int i = 0; i < 4; i++)
      packet_memory.add_plan(first_handle, failing_half, INJECT_DOUBLE_ALL);
    for (int i = 0; i < 3; i++)
      packet_memory.add_plan(first_handle, other_half, INJECT_DOUBLE);
    packet_memory.extra_delay[hc_packet_memory::key_of(first_handle, other_half)] = 12;
    first_id = commands.push_acquire(first_handle, commands.fresh_tag());
    first = null;
    while (first == null || !first.exhausted) begin
      @(posedge clk);
      first = acquire_with_handle(first_handle);
      if (commands.result_done.exists(first_id))
        break;
    end
    wait_cycles(behind_delay);
    second_id = commands.push_acquire(second_handle, commands.fresh_tag());
    wait_command(first_id);
    wait_command(second_id);
    expect_status("acquire with a half past its re-reads", commands.result_status[first_id], STATUS_ERROR);
    expect_status("acquire behind a failed one", commands.result_status[second_id], STATUS_OK);
    take_new_windows();
    read_window(commands.result_window[second_id]);
    threads.pool_remove(commands.result_window[second_id]);
    release_clean(commands.result_window[second_id]);
    packet_memory.extra_delay.delete();
  endtask

  // Eight acquires in flight, each with one half failing every landing and
  // the other landing clean, the failing half alternating.
  task automatic one_half_failing_in_flight(int first_failing);
    logic [23:0] handle;
    int ids [$];
    int failing;
    set_reread_limit(3);
    for (int i = 0; i < 8; i++) begin
      handle = next_handle();
      failing = (i + first_failing) % 2;
      for (int r = 0; r < 4; r++)
        packet_memory.add_plan(handle, failing, r % 2 == 0 ? INJECT_DOUBLE_ALL : INJECT_DOUBLE);
      ids.push_back(commands.push_acquire(handle, commands.fresh_tag()));
    end
    foreach (ids[i]) begin
      wait_command(ids[i]);
      expect_status($sformatf("acquire %0d of eight with half %0d failing every landing", i,
                              (i + first_failing) % 2), commands.result_status[ids[i]], STATUS_ERROR);
    end
    packet_memory.plan.delete();
  endtask

  // The window is filled, read and released, so its words are known, then
  // acquired again by a packet whose half fails every landing. The window is
  // free after the ERROR and its failed half must still read the old words.
  task automatic failed_half_keeps_words(int failing_half, int limit, int variant);
    logic [23:0] handle;
    int window;
    int failed;
    win_status_e status;
    inject_e kind;
    set_reread_limit(limit);
    acquire_and_check(next_handle(), STATUS_OK, window);
    if (variant >= 2)
      write_window(window);
    release_clean(window);
    handle = next_handle();
    for (int r = 0; r <= limit; r++) begin
      case ((variant + r) % 4)
        0: kind = INJECT_DOUBLE_ALL;
        1: kind = INJECT_DOUBLE_ONLY;
        2: kind = INJECT_DOUBLE_CHECK;
        default: kind = INJECT_DOUBLE;
      endcase
      packet_memory.add_plan(handle, failing_half, kind);
    end
    if (variant % 2 == 1)
      packet_memory.add_plan(handle, 1 - failing_half, INJECT_SINGLES);
    acquire_window(handle, commands.fresh_tag(), status, failed);
    expect_status("acquire with a half failing every landing", status, STATUS_ERROR);
    if (failed != window)
      bench_fail($sformatf("acquire took window %0d, window %0d was the lowest free", failed, window));
    read_window(failed);
    packet_memory.plan.delete();
  endtask

  // A count is raised, then cleared by a register write taken about offset
  // cycles after a beat with one error is let through. The sweep of offsets
  // makes the clear and the add meet in one cycle, which may leave 0 or 1.
  // The error goes in either half, because the two halves retire in
  // different cycles of the register clock.
  task automatic clear_meets_error(bit uncorrected, int half, int offset);
    logic [23:0] handle;
    logic [7:0] address;
    int id;
    int clear_id;
    int window;
    address = uncorrected ? REG_UNCORRECTED : REG_CORRECTED;
    handle = next_handle();
    for (int h = 0; h < 2; h++)
      packet_memory.add_plan(handle, h, uncorrected ? INJECT_DOUBLE_ONLY : INJECT_SINGLES_ALL);
    acquire_and_check(handle, STATUS_OK, window);
    release_clean(window);

    handle = next_handle();
    packet_memory.add_plan(handle, half, uncorrected ? INJECT_DOUBLE_ONLY : INJECT_SINGLE);
    packet_memory.hold_reads = 1;
    id = commands.push_acquire(handle, commands.fresh_tag());
    while (packet_memory.reads.size() == 0)
      @(posedge clk);
    if (offset < 0) begin
      clear_id = csr.push_write(address, 32'h0, 4'h1);
      wait_cycles(-offset);
      packet_memory.hold_reads = 0;
    end else begin
      packet_memory.hold_reads = 0;
      wait_cycles(offset);
      clear_id = csr.push_write(address, 32'h0, 4'h1);
    end
    wait_csr(clear_id);
    wait_command(id);
    release_clean(commands.result_window[id]);
    settle();
    csr_expect(address);
  endtask

  // A second beat for an answered read. Half `half` of an acquire gets its
  // clean beat at edge 0 and a second beat at edge `delay`, with other data
  // and either correct check bytes or a double-bit error, and the other half's
  // beat goes out at edge `other_at`. The second beat answers no read, so the
  // slice must drop it: the acquire answers OK after one read of each half,
  // the window holds the first beats' words, the counts stay and the dropped
  // beat's fill credit comes back. Cases overlap: the next acquire goes in
  // while the beats of the last one go out, and the words and counts of a
  // case are read while the next ones fill.
  typedef struct {
    string what;
    int half;
    int delay;
    bit double_error;
    int other_at;
    int parity;
    logic [23:0] handle;
    int command_id;
    int window;
    longint last_edge;
    hc_acquire acquire;
    int read_ids [WORDS];
    int count_ids [2];
  } second_beat_case_t;

  // The acquire goes in with its reads held, so that its beats can be timed.
  task automatic second_beat_start(int half, int delay, bit double_error, int other_at, int parity,
                                   output second_beat_case_t entry);
    string kind;
    kind = "clean";
    if (double_error)
      kind = "double-error";
    entry.half = half;
    entry.delay = delay;
    entry.double_error = double_error;
    entry.other_at = other_at;
    entry.parity = parity;
    entry.what = $sformatf("half %0d with a %s second beat %0d cycles after its first and half %0d at cycle %0d, parity %0d",
                           half, kind, delay, 1 - half, other_at, parity);
    entry.handle = next_handle();
    entry.window = -1;
    entry.acquire = null;
    note(entry.what);
    packet_memory.hold_reads = 1;
    entry.command_id = commands.push_acquire(entry.handle, commands.fresh_tag());
  endtask

  // Once both reads are out, the first beat goes at the next edge of the
  // case's parity, and every beat of the case is timed from it.
  task automatic second_beat_time(inout second_beat_case_t entry);
    int waited;
    longint first_edge;
    waited = 0;
    while (packet_memory.reads.size() < 2 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (packet_memory.reads.size() != 2 || packet_memory.reads[0].handle != entry.handle
        || packet_memory.reads[1].handle != entry.handle) begin
      bench_fail($sformatf("%s: %0d fill reads out after %0d cycles, expected the two of handle %h", entry.what,
                           packet_memory.reads.size(), waited, entry.handle));
      packet_memory.hold_reads = 0;
      return;
    end
    entry.window = packet_memory.reads[0].window;
    entry.acquire = acquire_with_handle(entry.handle);
    first_edge = edge_count + 1 + (entry.other_at < 0 ? -entry.other_at : 0);
    if (first_edge % 2 != entry.parity)
      first_edge++;
    entry.last_edge = first_edge + (entry.delay > entry.other_at ? entry.delay : entry.other_at);
    packet_memory.beat_edge[hc_packet_memory::key_of(entry.handle, entry.half)] = first_edge;
    packet_memory.beat_edge[hc_packet_memory::key_of(entry.handle, 1 - entry.half)] = first_edge + entry.other_at;
    packet_memory.add_unanswering_beat(entry.window, entry.half, entry.handle,
                                       !entry.double_error ? INJECT_NONE
                                       : entry.delay % 2 == 0 ? INJECT_DOUBLE_ONLY : INJECT_DOUBLE_CHECK,
                                       first_edge + entry.delay);
    packet_memory.hold_reads = 0;
    while (packet_memory.reads.size() != 0)
      @(posedge clk);
  endtask

  // The acquire must answer OK, and once its beats have gone out all four
  // fill credits must come back, the dropped beat's among them. The words
  // are read from eight cycles after the last beat, when a second beat taken
  // by mistake would have reached the banks.
  task automatic second_beat_landed(inout second_beat_case_t entry);
    if (entry.window < 0)
      return;
    wait_command(entry.command_id);
    expect_status(entry.what, commands.result_status[entry.command_id], STATUS_OK);
    wait_until_edge(entry.last_edge);
    while (edge_count < entry.last_edge + 16 && packet_memory.fill_credits != 4)
      @(posedge clk);
    if (packet_memory.fill_credits != 4)
      bench_fail($sformatf("%s: %0d of 4 fill credits back 16 cycles after the last beat", entry.what,
                           packet_memory.fill_credits));
    for (int o = 0; o < WORDS; o++)
      entry.read_ids[o] = threads.push(o % PORTS, 0, entry.window, o, 32'h0, 4'h0, entry.last_edge + 8);
    entry.count_ids[0] = csr.push_read(REG_CORRECTED);
    entry.count_ids[1] = csr.push_read(REG_UNCORRECTED);
  endtask

  // Whether the words and counts of a case have all been read.
  function automatic bit second_beat_read(second_beat_case_t entry);
    if (entry.window < 0)
      return 1;
    foreach (entry.read_ids[o])
      if (!threads.result_done.exists(entry.read_ids[o]))
        return 0;
    foreach (entry.count_ids[which])
      if (!csr.result_done.exists(entry.count_ids[which]) && !csr.result_dropped.exists(entry.count_ids[which]))
        return 0;
    return 1;
  endfunction

  // Every word must be the first beats', neither count may have moved and
  // each half must have had one read. Then the window is released.
  task automatic second_beat_check(second_beat_case_t entry, output int release_id);
    logic [31:0] data;
    logic [31:0] expected;
    release_id = -1;
    if (entry.window < 0)
      return;
    for (int o = 0; o < WORDS; o++) begin
      wait_thread(entry.read_ids[o]);
      data = threads.result_data[entry.read_ids[o]];
      expected = packet_memory.golden_data(entry.handle, o / 16)[(o % 16)*32 +: 32];
      if (data != expected)
        bench_fail($sformatf("%s: offset %0d of window %0d reads %h, the first beat holds %h", entry.what, o,
                             entry.window, data, expected));
    end
    for (int which = 0; which < 2; which++) begin
      wait_csr(entry.count_ids[which]);
      data = csr.result_data.exists(entry.count_ids[which]) ? csr.result_data[entry.count_ids[which]] : 32'hffff_ffff;
      if (data[31:8] != 0 || !counters.count_agrees(which, data[7:0]))
        bench_fail($sformatf("%s: %s reads %h, expected %h", entry.what, which == 0 ? "CORRECTED" : "UNCORRECTED",
                             data, counters.count_of(which)));
      else
        counters.settle_count(which, data[7:0]);
    end
    if (entry.acquire == null || entry.acquire.reads[0] != 1 || entry.acquire.reads[1] != 1)
      bench_fail($sformatf("%s: fill reads of window %0d are %0d of half 0 and %0d of half 1, expected one each",
                           entry.what, entry.window, entry.acquire == null ? -1 : entry.acquire.reads[0],
                           entry.acquire == null ? -1 : entry.acquire.reads[1]));
    release_id = commands.push_release(entry.window, commands.window_tag[entry.window]);
  endtask

  // The second beat comes 1 to 6 cycles after the first, for either half,
  // clean and with a double error. The other half's beat goes just before
  // the first beat, just before the second, and 1, 2, 3 and 6 cycles after
  // the second. One fill port carries one beat a cycle, so the slots just
  // before and just after the second beat stand for its own cycle. Fill
  // claims of a half go only in every second cycle (Design plan, Thread
  // access pipeline), so every case runs with the first beat at an even and
  // at an odd edge.
  task automatic second_beats();
    second_beat_case_t current;
    second_beat_case_t filling;
    second_beat_case_t landed [$];
    bit have_filling;
    int others [$];
    int release_ids [$];
    int release_id;
    int delay_min;
    int delay_max;
    have_filling = 0;
    delay_min = packet_memory.read_delay_min;
    delay_max = packet_memory.read_delay_max;
    packet_memory.read_delay_min = 1;
    packet_memory.read_delay_max = 1;
    for (int double_error = 0; double_error < 2; double_error++)
      for (int half = 0; half < 2; half++)
        for (int delay = 1; delay <= 6; delay++) begin
          others = '{-1, delay + 1, delay + 2, delay + 3, delay + 6};
          if (delay > 1)
            others.push_back(delay - 1);
          foreach (others[i])
            for (int parity = 0; parity < 2; parity++) begin
              second_beat_start(half, delay, double_error[0], others[i], parity, current);
              if (have_filling) begin
                second_beat_landed(filling);
                landed.push_back(filling);
              end
              second_beat_time(current);
              filling = current;
              have_filling = 1;
              while (landed.size() != 0 && (landed.size() > 4 || second_beat_read(landed[0]))) begin
                second_beat_check(landed.pop_front(), release_id);
                release_ids.push_back(release_id);
              end
            end
        end
    second_beat_landed(filling);
    landed.push_back(filling);
    while (landed.size() != 0) begin
      second_beat_check(landed.pop_front(), release_id);
      release_ids.push_back(release_id);
    end
    foreach (release_ids[i]) begin
      if (release_ids[i] < 0)
        continue;
      wait_command(release_ids[i]);
      expect_status("release after a second beat", commands.result_status[release_ids[i]], STATUS_OK);
    end
    packet_memory.read_delay_min = delay_min;
    packet_memory.read_delay_max = delay_max;
  endtask

  task automatic test_ecc();
    logic [23:0] handle;
    int window;
    int ids [$];
    inject_e kinds [3];
    start_up();
    check_quiet();
    kinds[0] = INJECT_SINGLE;
    kinds[1] = INJECT_SINGLES;
    kinds[2] = INJECT_SINGLES_ALL;

    note("Single-bit errors in data and check bits");
    for (int i = 0; i < 12; i++) begin
      handle = next_handle();
      packet_memory.add_plan(handle, 0, kinds[i % 3]);
      packet_memory.add_plan(handle, 1, kinds[(i + 1) % 3]);
      acquire_and_check(handle, STATUS_OK, window);
      release_clean(window);
    end
    check_quiet();

    note("Double-bit errors within the re-read limit");
    for (int i = 0; i < 6; i++) begin
      handle = next_handle();
      for (int r = 0; r < i % 4; r++)
        packet_memory.add_plan(handle, 0, INJECT_DOUBLE);
      for (int r = 0; r < 3 - i % 4; r++)
        packet_memory.add_plan(handle, 1, r % 2 == 0 ? INJECT_DOUBLE_ALL : INJECT_DOUBLE);
      packet_memory.add_plan(handle, 0, INJECT_SINGLES);
      acquire_and_check(handle, STATUS_OK, window);
      write_window(window);
      release_clean(window);
    end
    check_quiet();

    note("Re-reads exhausted on either half with an acquire queued behind");
    for (int i = 0; i < 12; i++)
      exhaust_half(i % 2, i / 2 * 2);
    check_quiet();

    note("One half failing alone in every fill slot");
    one_half_failing_in_flight(0);
    one_half_failing_in_flight(1);
    check_quiet();

    note("Limits 0, 1 and 15");
    set_reread_limit(0);
    handle = next_handle();
    packet_memory.add_plan(handle, 1, INJECT_DOUBLE);
    acquire_and_check(handle, STATUS_ERROR, window);
    set_reread_limit(1);
    handle = next_handle();
    packet_memory.add_plan(handle, 0, INJECT_DOUBLE);
    packet_memory.add_plan(handle, 1, INJECT_DOUBLE);
    acquire_and_check(handle, STATUS_OK, window);
    release_clean(window);
    handle = next_handle();
    packet_memory.add_plan(handle, 0, INJECT_DOUBLE);
    packet_memory.add_plan(handle, 0, INJECT_DOUBLE);
    acquire_and_check(handle, STATUS_ERROR, window);
    set_reread_limit(15);
    handle = next_handle();
    for (int r = 0; r < 15; r++)
      packet_memory.add_plan(handle, r % 2, INJECT_DOUBLE);
    acquire_and_check(handle, STATUS_OK, window);
    release_clean(window);
    check_quiet();

    note("A half that fails keeps the old words of its window");
    for (int i = 0; i < 8; i++)
      failed_half_keeps_words(i % 2, i % 3, i % 4);
    check_quiet();

    note("Corrected count wraps");
    set_reread_limit(3);
    while (!counters.overflow[0] || counters.corrected < 8) begin
      handle = next_handle();
      packet_memory.add_plan(handle, 0, INJECT_SINGLES_ALL);
      packet_memory.add_plan(handle, 1, INJECT_SINGLES_ALL);
      ids.push_back(commands.push_acquire(handle, commands.fresh_tag()));
      wait_command(ids[$]);
      release_clean(commands.result_window[ids[$]]);
    end
    check_quiet();
    csr_write(REG_CONTROL, 32'h0000_0203);
    check_quiet();
    csr_write(REG_CONTROL, 32'h0000_0103);
    check_quiet();
    csr_write(REG_OVERFLOW, 32'h0000_0001, 4'he);
    check_quiet();
    csr_write(REG_OVERFLOW, 32'h0000_0002, 4'h1);
    check_quiet();
    csr_write(REG_OVERFLOW, 32'h0000_0001, 4'h1);
    check_quiet();
    csr_write(REG_CORRECTED, 32'h0, 4'he);
    check_quiet();
    csr_write(REG_CORRECTED, 32'hffff_ffff, 4'h1);
    check_quiet();

    note("Uncorrected count wraps, eight failing acquires at a time");
    csr_write(REG_CONTROL, 32'h0000_030f);
    while (!counters.overflow[1] || counters.uncorrected < 4) begin
      ids.delete();
      for (int i = 0; i < 8; i++) begin
        handle = next_handle();
        for (int r = 0; r < 16; r++) begin
          packet_memory.add_plan(handle, 0, INJECT_DOUBLE_ALL);
          packet_memory.add_plan(handle, 1, INJECT_DOUBLE);
        end
        ids.push_back(commands.push_acquire(handle, commands.fresh_tag()));
      end
      foreach (ids[i]) begin
        wait_command(ids[i]);
        expect_status("acquire with every landing failed", commands.result_status[ids[i]], STATUS_ERROR);
      end
      packet_memory.plan.delete();
    end
    check_quiet();
    csr_write(REG_UNCORRECTED, 32'h0, 4'h1);
    check_quiet();
    csr_write(REG_OVERFLOW, 32'h0000_0003, 4'h1);
    check_quiet();

    note("Count clears that meet an error");
    set_reread_limit(3);
    for (int k = 0; k < 56; k++)
      clear_meets_error(k % 2 == 1, (k / 2) % 2, k / 4 - 4);
    check_quiet();

    note("Random re-read plans, several acquires in flight");
    for (int round = 0; round < 10; round++) begin
      set_reread_limit(round % 4);
      ids.delete();
      for (int i = 0; i < 6; i++) begin
        handle = next_handle();
        for (int h = 0; h < 2; h++)
          for (int r = $urandom_range(0, round % 4 + 1); r > 0; r--)
            packet_memory.add_plan(handle, h, inject_e'($urandom_range(INJECT_DOUBLE, INJECT_DOUBLE_CHECK)));
        ids.push_back(commands.push_acquire(handle, commands.fresh_tag()));
        wait_cycles($urandom_range(0, 3));
      end
      foreach (ids[i])
        wait_command(ids[i]);
      packet_memory.plan.delete();
      take_new_windows();
      foreach (threads.pool[i])
        read_window(threads.pool[i]);
      empty_pool(50);
    end
    check_quiet();

    note("Random errors under thread traffic");
    set_reread_limit(3);
    packet_memory.single_pct = 20;
    packet_memory.double_pct = 4;
    churn_pool_min = 8;
    churn_pool_max = 24;
    churn_acquire = 1;
    churn_release = 1;
    threads.start_generators(GENERATE_POOL, 50, 60);
    wait_cycles(4000);
    wind_down();
    packet_memory.single_pct = 0;
    packet_memory.double_pct = 0;
    check_quiet();

    note("Second beats for answered reads");
    second_beats();
    check_quiet();
  endtask

  // REGISTER PORT

  task automatic test_csr();
    logic [31:0] data;
    int ids [$];
    int window;
    win_status_e status;
    write_order_e order;
    start_up();
    check_quiet();
    csr_expect(REG_ID);

    note("Unmapped addresses, and address bits 1:0");
    for (int a = 8'h18; a < 256; a += 4) begin
      csr_read(8'(a + $urandom_range(0, 3)), data);
      csr_write(8'(a), random_word(), 4'($urandom_range(0, 15)), write_order_e'($urandom_range(0, 2)),
                $urandom_range(0, 2), $urandom_range(0, 2));
    end
    for (int a = 0; a < 24; a++)
      csr_read(8'(a), data, $urandom_range(0, 3));
    check_quiet();

    note("Strobes and write orders on CONTROL");
    for (int s = 0; s < 16; s++) begin
      order = write_order_e'(s % 3);
      csr_write(REG_CONTROL, random_word(), 4'(s), order, $urandom_range(0, 3), $urandom_range(0, 3));
      csr_read(REG_CONTROL, data, $urandom_range(0, 2));
    end

    note("Read-only registers ignore writes");
    csr_write(REG_ID, random_word());
    csr_write(REG_STATUS, random_word());
    csr_write(REG_CONTROL + 2, 32'h0000_0303, 4'hf);
    check_quiet();

    note("Reads and writes in progress together");
    for (int i = 0; i < 40; i++) begin
      if ($urandom_range(0, 1) == 1)
        ids.push_back(csr.push_write(REG_CONTROL, random_word(), 4'($urandom_range(0, 15)),
                                     write_order_e'($urandom_range(0, 2)), $urandom_range(0, 3),
                                     $urandom_range(0, 4)));
      ids.push_back(csr.push_read(8'($urandom_range(0, 63) * 4), $urandom_range(0, 4)));
    end
    foreach (ids[i])
      wait_csr(ids[i]);
    ids.delete();

    note("The next transfer is offered before the response is taken");
    csr.eager = 1;
    for (int i = 0; i < 6; i++) begin
      ids.push_back(csr.push_write(REG_CONTROL, random_word(), 4'hf, ORDER_TOGETHER, 0, 3));
      ids.push_back(csr.push_read(REG_CONTROL, 3));
      ids.push_back(csr.push_read(REG_ID, 2));
    end
    foreach (ids[i])
      wait_csr(ids[i]);
    ids.delete();
    csr.eager = 0;
    csr_write(REG_CONTROL, 32'h0000_0303);
    check_quiet();

    // STATUS with read credits held by packet memory
    packet_memory.hold_read_credits = 1;
    fill_pool(3);
    wait_cycles(30);
    csr_expect(REG_STATUS);
    packet_memory.hold_read_credits = 0;
    wait_cycles(30);
    csr_expect(REG_STATUS);

    // STATUS with write credits held and releases waiting
    packet_memory.hold_writes = 1;
    for (int i = 0; i < 2; i++) begin
      window = threads.pool.pop_front();
      write_window(window);
      ids.push_back(commands.push_release(window, commands.window_tag[window]));
    end
    wait_cycles(40);
    csr_expect(REG_STATUS);
    packet_memory.hold_writes = 0;
    foreach (ids[i])
      wait_command(ids[i]);
    ids.delete();
    empty_pool();
    check_quiet();
  endtask

  // WINDOW COMMANDS

  task automatic test_window();
    win_status_e status;
    int window;
    int windows [$];
    int ids [$];
    int target;
    int id;
    int first_id;
    int second_id;
    logic [23:0] handle;
    logic [5:0] tag;
    logic [5:0] other_tag;
    longint responses_before;
    start_up();

    note("Releases of windows nobody holds");
    release_window(0, 6'd63, status);
    expect_status("release of free window 0 by tag 63", status, STATUS_BAD);
    release_window(255, 6'd63, status);
    expect_status("release of free window 255 by tag 63", status, STATUS_BAD);
    release_window(128, 6'd0, status);
    expect_status("release of free window 128", status, STATUS_BAD);

    note("Every window taken, then FULL");
    packet_memory.read_delay_min = 0;
    packet_memory.read_delay_max = 2;
    fill_pool(256);
    acquire_window(next_handle(), commands.fresh_tag(), status, window);
    expect_status("acquire with every window taken", status, STATUS_FULL);
    check_quiet();
    target = threads.pool[$urandom_range(0, 255)];
    release_window(target, commands.window_tag[target] ^ 6'd1, status);
    expect_status("release by another thread", status, STATUS_BAD);
    threads.pool_remove(target);
    release_clean(target);
    acquire_window(next_handle(), commands.fresh_tag(), status, window);
    expect_status("acquire after one release", status, STATUS_OK);
    if (window != target)
      bench_fail($sformatf("acquire took window %0d, only window %0d was free", window, target));
    take_new_windows();

    note("Release everything, some halves dirty, some clean");
    threads.start_generators(GENERATE_POOL, 30, 20);
    wait_cycles(300);
    threads.stop_generators();
    settle();
    empty_pool(40);
    check_quiet();

    note("Writes to every half of every free window, then each acquired and released clean");
    for (int w = 0; w < WINDOWS; w++)
      for (int h = 0; h < 2; h++)
        id = threads.push((2*w + h) % PORTS, 1, w, 16*h + $urandom_range(0, 15), random_word(),
                          4'($urandom_range(0, 15)));
    wait_thread(id);
    settle();
    fill_pool(256);
    empty_pool(0);
    check_quiet();
    packet_memory.read_delay_min = 1;
    packet_memory.read_delay_max = 4;
    fill_pool(6);

    note("Repeated release in close succession, then another thread acquires the window");
    for (int gap = 0; gap < 5; gap++) begin
      tag = commands.fresh_tag();
      acquire_window(next_handle(), tag, status, target);
      take_new_windows();
      write_window(target);
      threads.pool_remove(target);
      first_id = commands.push_release(target, tag, edge_count + 2);
      second_id = commands.push_release(target, tag, edge_count + 3 + gap);
      wait_command(first_id);
      wait_command(second_id);
      expect_status("first release", commands.result_status[first_id], STATUS_OK);
      expect_status("repeated release", commands.result_status[second_id], STATUS_BAD);
      other_tag = commands.fresh_tag();
      acquire_window(next_handle(), other_tag, status, window);
      expect_status("acquire after a repeated release", status, STATUS_OK);
      if (window != target)
        bench_fail($sformatf("acquire took window %0d, window %0d was the lowest free", window, target));
      take_new_windows();
      read_window(window);
    end

    note("Release while the window is filling");
    for (int i = 0; i < 3; i++) begin
      handle = next_handle();
      tag = commands.fresh_tag();
      packet_memory.extra_delay[hc_packet_memory::key_of(handle, 1)] = 30;
      id = commands.push_acquire(handle, tag);
      while (!(acquire_with_handle(handle) != null && acquire_with_handle(handle).resolved))
        @(posedge clk);
      target = acquire_with_handle(handle).window;
      wait_cycles($urandom_range(0, 10));
      release_window(target, tag, status);
      expect_status("release while filling", status, STATUS_BAD);
      wait_command(id);
      expect_status("acquire that was released while filling", commands.result_status[id], STATUS_OK);
      take_new_windows();
      read_window(target);
      threads.pool_remove(target);
      release_clean(target);
      acquire_window(next_handle(), commands.fresh_tag(), status, window);
      if (window != target)
        bench_fail($sformatf("acquire took window %0d, window %0d was the lowest free", window, target));
      take_new_windows();
      read_window(window);
      packet_memory.extra_delay.delete();
    end

    note("Release while the write-back waits for credits");
    packet_memory.hold_writes = 1;
    target = threads.pool.pop_front();
    write_window(target);
    first_id = commands.push_release(target, commands.window_tag[target]);
    wait_cycles(20);
    release_window(target, commands.window_tag[target], status);
    expect_status("release during a write-back", status, STATUS_BAD);
    packet_memory.hold_writes = 0;
    wait_command(first_id);
    expect_status("release held by its credits", commands.result_status[first_id], STATUS_OK);

    note("Released data must reach the next fill of the handle");
    packet_memory.write_delay_min = 30;
    packet_memory.write_delay_max = 60;
    packet_memory.read_delay_min = 0;
    packet_memory.read_delay_max = 1;
    for (int i = 0; i < 6; i++) begin
      handle = next_handle();
      acquire_window(handle, commands.fresh_tag(), status, target);
      take_new_windows();
      threads.pool_remove(target);
      write_window(target);
      release_clean(target);
      acquire_window(handle, commands.fresh_tag(), status, window);
      expect_status("acquire after the release of its handle", status, STATUS_OK);
      take_new_windows();
      read_window(window);
    end
    packet_memory.write_delay_min = 1;
    packet_memory.write_delay_max = 6;
    packet_memory.read_delay_min = 1;
    packet_memory.read_delay_max = 4;

    note("Two acquires of one handle");
    handle = next_handle();
    first_id = commands.push_acquire(handle, commands.fresh_tag());
    second_id = commands.push_acquire(handle, commands.fresh_tag());
    wait_command(first_id);
    wait_command(second_id);
    take_new_windows();
    read_window(commands.result_window[first_id]);
    read_window(commands.result_window[second_id]);
    if (commands.result_window[first_id] == commands.result_window[second_id])
      bench_fail("two acquires of one handle got the same window");
    empty_pool(100);
    acquire_window(handle, commands.fresh_tag(), status, window);
    take_new_windows();
    read_window(window);
    check_quiet();

    note("No read credit: fills wait, threads go on");
    fill_pool(8);
    packet_memory.hold_reads = 1;
    packet_memory.hold_read_credits = 1;
    for (int i = 0; i < 11; i++)
      ids.push_back(commands.push_acquire(next_handle(), commands.fresh_tag()));
    threads.start_generators(GENERATE_POOL, 50, 100);
    wait_cycles(40);
    responses_before = threads.responses;
    wait_cycles(100);
    if (threads.responses - responses_before < 100)
      bench_fail($sformatf("only %0d thread responses in 100 cycles with fills waiting for credits",
                           threads.responses - responses_before));
    if (packet_memory.reads.size() != 16)
      bench_fail($sformatf("%0d fill reads sent with 16 read credits", packet_memory.reads.size()));
    packet_memory.hold_reads = 0;
    packet_memory.hold_read_credits = 0;
    foreach (ids[i])
      wait_command(ids[i]);
    ids.delete();
    threads.stop_generators();
    settle();
    take_new_windows();

    note("No write credit: write-backs wait, threads go on");
    packet_memory.hold_writes = 1;
    windows = threads.pool;
    for (int i = 0; i < 9; i++) begin
      window = threads.pool.pop_front();
      void'(threads.push(i % PORTS, 1, window, $urandom_range(0, 15), random_word(), 4'hf));
      void'(threads.push((i + 1) % PORTS, 1, window, $urandom_range(16, 31), random_word(), 4'hf));
      while (threads.window_busy[window] != 0)
        @(posedge clk);
      ids.push_back(commands.push_release(window, commands.window_tag[window]));
    end
    threads.start_generators(GENERATE_POOL, 50, 100);
    wait_cycles(40);
    responses_before = threads.responses;
    wait_cycles(100);
    if (threads.responses - responses_before < 100)
      bench_fail($sformatf("only %0d thread responses in 100 cycles with write-backs waiting for credits",
                           threads.responses - responses_before));
    if (packet_memory.writes.size() != 16)
      bench_fail($sformatf("%0d write-back beats sent with 16 write credits", packet_memory.writes.size()));
    packet_memory.hold_writes = 0;
    foreach (ids[i])
      wait_command(ids[i]);
    ids.delete();
    threads.stop_generators();
    settle();

    note("Accesses to windows that are free or filling change no other window");
    packet_memory.extra_delay.delete();
    for (int i = 0; i < 200; i++) begin
      window = $urandom_range(0, 255);
      id = threads.push($urandom_range(0, 7), $urandom_range(0, 1), window, $urandom_range(0, 31), random_word(),
                        4'($urandom_range(0, 15)));
      if (i % 20 == 0)
        ids.push_back(commands.push_acquire(next_handle(), commands.fresh_tag()));
    end
    foreach (ids[i])
      wait_command(ids[i]);
    ids.delete();
    settle();
    take_new_windows();
    foreach (threads.pool[i])
      read_window(threads.pool[i]);
    empty_pool();
    check_quiet();

    note("Churn with refused releases and accesses outside the pool");
    random_traffic(8, 40);
    for (int i = 0; i < 2500; i++) begin
      @(posedge clk);
      if ($urandom_range(0, 19) == 0) begin
        window = $urandom_range(0, 255);
        tag = 6'($urandom());
        if (window_table.state[window] != WIN_FILLING && !commands.tag_in_flight(tag)
            && !(window_table.state[window] == WIN_VALID && window_table.owner[window] == tag))
          void'(commands.push_release(window, tag));
      end
      if ($urandom_range(0, 9) == 0)
        void'(threads.push($urandom_range(0, 7), $urandom_range(0, 1), $urandom_range(0, 255), $urandom_range(0, 31),
                           random_word(), 4'($urandom_range(0, 15))));
    end
    wind_down();
    check_quiet();
  endtask

  // RESETS

  task automatic random_traffic(int pool_min, int pool_max);
    packet_memory.read_delay_min = 0;
    packet_memory.read_delay_max = 6;
    packet_memory.write_delay_min = 0;
    packet_memory.write_delay_max = 10;
    packet_memory.credit_delay_min = 0;
    packet_memory.credit_delay_max = 4;
    churn_pool_min = pool_min;
    churn_pool_max = pool_max;
    churn_acquire = 1;
    churn_release = 1;
    threads.start_generators(GENERATE_POOL, $urandom_range(20, 80), $urandom_range(40, 100));
  endtask

  // A request on every port and an acquire offered while the core is in
  // reset, so that each is taken in the first cycle in which ready is high.
  // Called at least six cycles after rst_core_n fell, when ready is low.
  task automatic offer_during_reset(output int acquire_id);
    if (edge_count < core_fall + 6)
      wait_cycles(int'(core_fall + 6 - edge_count));
    threads.flush_queues();
    commands.flush_queue();
    for (int p = 0; p < PORTS; p++)
      void'(threads.push(p, $urandom_range(0, 1), $urandom_range(0, 255), $urandom_range(0, 31), random_word(),
                         4'($urandom_range(0, 15))));
    acquire_id = commands.push_acquire(next_handle(), commands.fresh_tag());
  endtask

  task automatic check_first_acquire(int acquire_id);
    wait_command(acquire_id);
    expect_status("first acquire after a core reset", commands.result_status[acquire_id], STATUS_OK);
    if (commands.result_window[acquire_id] != 0)
      bench_fail($sformatf("first acquire after a core reset took window %0d, expected 0",
                           commands.result_window[acquire_id]));
  endtask

  task automatic test_reset_core();
    int acquire_id;
    int read_id;
    int length;
    logic [31:0] control;
    win_status_e status;
    start_up();
    control = 32'h0000_0102;
    csr_write(REG_CONTROL, control);
    packet_memory.single_pct = 10;
    for (int n = 0; n < 12; n++) begin
      random_traffic(4, 20);
      wait_cycles($urandom_range(60, 400));

      // A register read taken just before the reset completes normally.
      read_id = csr.push_read(n % 2 == 0 ? REG_ID : REG_CONTROL, $urandom_range(0, 6));
      wait_cycles($urandom_range(0, 3));
      set_core_reset(1'b0);
      churn_stop();
      length = n < 6 ? 16 : $urandom_range(16, 40);
      offer_during_reset(acquire_id);
      void'(csr.push_read(REG_CONTROL));
      wait_cycles(length - 7);
      set_core_reset(1'b1);
      wait_csr(read_id);
      if (!csr.result_done.exists(read_id))
        bench_fail("register read taken before the core reset did not complete");
      check_first_acquire(acquire_id);
      take_new_windows();
      release_window(5, 6'd63, status);
      expect_status("release of a window freed by the core reset", status, STATUS_BAD);
      settle();
      foreach (threads.pool[i])
        read_window(threads.pool[i]);
      empty_pool();
      packet_memory.single_pct = 0;
      check_quiet();
      packet_memory.single_pct = 10;
    end
    packet_memory.single_pct = 0;

    note("Core reset in each cycle of a register read");
    for (int k = 0; k < 12; k++) begin
      read_id = csr.push_read(k % 2 == 0 ? REG_UNCORRECTED : REG_STATUS, k % 3);
      wait_cycles(k);
      set_core_reset(1'b0);
      wait_cycles(15);
      set_core_reset(1'b1);
      wait_csr(read_id);
      if (!csr.result_done.exists(read_id))
        bench_fail($sformatf("register read offered %0d cycles before a core reset did not complete", k));
    end
    check_quiet();
  endtask

  // Release the register reset once at each core-cycle offset from csr_clk,
  // with a transfer offered from the first cycle after it.
  task automatic test_reset_csr();
    int ids [$];
    int id;
    int phase_offset;
    longint responses_before;
    logic [31:0] data;
    start_up();
    packet_memory.single_pct = 30;
    random_traffic(8, 24);
    wait_cycles(300);
    for (int n = 0; n < 12; n++) begin
      csr_write(REG_CONTROL, {22'h0, 2'($urandom_range(0, 3)), 4'h0, 4'($urandom_range(1, 6))});
      ids.push_back(csr.push_write(REG_CONTROL, random_word(), 4'hf, ORDER_TOGETHER, 0, 8));
      ids.push_back(csr.push_read(REG_STATUS, 8));
      wait_cycles($urandom_range(0, 12));
      set_csr_reset(1'b0);
      responses_before = threads.responses;
      wait_cycles(15);
      phase_offset = n % 2;
      while ((edge_count - last_toggle) % 2 != phase_offset)
        @(posedge clk);
      set_csr_reset(1'b1);
      if (threads.responses == responses_before)
        bench_fail("thread traffic stopped during the register reset");
      id = csr.push_read(REG_CONTROL);
      ids.push_back(csr.push_write(REG_CORRECTED, 32'h0, 4'h0));
      wait_csr(id);
      if (csr.result_data[id] != CONTROL_RESET)
        bench_fail($sformatf("CONTROL reads %h after the register reset, expected %h", csr.result_data[id],
                             CONTROL_RESET));
      foreach (ids[i])
        wait_csr(ids[i]);
      ids.delete();
      wait_cycles($urandom_range(20, 80));
    end
    wind_down();
    packet_memory.single_pct = 0;
    check_quiet();

    note("Register reset in each cycle of a write");
    for (int k = 0; k < 12; k++) begin
      id = csr.push_write(REG_CONTROL, 32'h0000_0001 + k, 4'hf, write_order_e'(k % 3), k % 2, k % 3);
      wait_cycles(k);
      set_csr_reset(1'b0);
      wait_cycles(15);
      set_csr_reset(1'b1);
      csr_read(REG_CONTROL, data);
      if (data != CONTROL_RESET)
        bench_fail($sformatf("CONTROL reads %h after a register reset in cycle %0d of a write", data, k));
    end
    check_quiet();

    note("Reset at its minimum length while idle, then every register");
    for (int n = 0; n < 4; n++) begin
      set_csr_reset(1'b0);
      wait_cycles(15);
      while ((edge_count - last_toggle) % 2 != n % 2)
        @(posedge clk);
      set_csr_reset(1'b1);
      csr_read(REG_CONTROL, data);
      check_quiet();
    end
  endtask

  task automatic test_reset_both();
    int acquire_id;
    int first;
    int overlap;
    int lead;
    win_status_e status;
    start_up();
    for (int n = 0; n < 12; n++) begin
      csr_write(REG_CONTROL, 32'h0000_0105);
      random_traffic(4, 20);
      packet_memory.single_pct = 10;
      wait_cycles($urandom_range(50, 300));
      churn_stop();
      lead = $urandom_range(0, 6);
      overlap = n < 2 ? 16 : $urandom_range(16, 24);
      case (n % 4)
        // Together, at their minimum length
        0: begin
          set_both_resets(1'b0);
          offer_during_reset(acquire_id);
          wait_cycles(overlap - 7);
          set_both_resets(1'b1);
        end
        // Core first, register reset inside it
        1: begin
          set_core_reset(1'b0);
          wait_cycles(lead);
          set_csr_reset(1'b0);
          offer_during_reset(acquire_id);
          wait_until_edge(csr_fall + overlap - 1);
          set_core_reset(1'b1);
          wait_cycles($urandom_range(0, 5));
          set_csr_reset(1'b1);
        end
        // Register reset first, core released first
        2: begin
          set_csr_reset(1'b0);
          wait_cycles(lead);
          set_core_reset(1'b0);
          offer_during_reset(acquire_id);
          wait_until_edge(core_fall + overlap - 1);
          set_core_reset(1'b1);
          wait_cycles($urandom_range(0, 5));
          set_csr_reset(1'b1);
        end
        // One after the other, without overlap
        default: begin
          set_core_reset(1'b0);
          offer_during_reset(acquire_id);
          wait_cycles(9);
          set_core_reset(1'b1);
          wait_cycles($urandom_range(2, 6));
          set_csr_reset(1'b0);
          wait_cycles(15);
          set_csr_reset(1'b1);
        end
      endcase
      packet_memory.single_pct = 0;

      note("The master waits for csr_phase to toggle before its first transfer.");
      first = csr.push_read(REG_CONTROL);
      wait_csr(first);
      if (csr.result_data[first] != CONTROL_RESET)
        bench_fail($sformatf("CONTROL reads %h after both resets, expected %h", csr.result_data[first], CONTROL_RESET));
      check_first_acquire(acquire_id);
      take_new_windows();
      release_window(3, 6'd63, status);
      expect_status("release by tag 63 of a window nobody holds", status, STATUS_BAD);
      settle();
      empty_pool();
      check_quiet();
    end

    note("Both resets in each cycle of a register transfer");
    for (int k = 0; k < 8; k++) begin
      first = csr.push_write(REG_CONTROL, 32'h0000_0100 + k, 4'hf, write_order_e'(k % 3), k % 2, k % 3);
      void'(csr.push_read(k % 2 == 0 ? REG_CONTROL : REG_CORRECTED, k % 2));
      wait_cycles(k);
      set_both_resets(1'b0);
      wait_cycles(15);
      set_both_resets(1'b1);
      check_quiet();
    end
  endtask

  // RUN

  initial begin : main
    int write_pct;
    wait (env_ready);
    case (test_name)
      "workload": begin
        watchdog_cycles = 30000;
        test_throughput(50, 1200, 10000);
      end
      "throughput": begin
        write_pct = 50;
        void'($value$plusargs("write_pct=%d", write_pct));
        watchdog_cycles = 20000;
        test_throughput(write_pct, 800, 4000);
      end
      "latency": test_latency();
      "ring": test_ring();
      "collide": test_collide();
      "ecc": test_ecc();
      "csr": test_csr();
      "window": test_window();
      "reset_core": test_reset_core();
      "reset_csr": test_reset_csr();
      "reset_both": test_reset_both();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    $display("thr_req_ready judged in %0d port cycles, offsets that fit %b", threads.ready_cycles_judged,
             threads.offset_fits);
    $display("test %s: %0d cycles, %0d thread accesses, %0d fills, %0d write-backs", test_name, edge_count,
             threads.responses, commands.acquire_ok_count, commands.release_ok_count);
    $display("BENCH PASS");
    $finish;
  end
