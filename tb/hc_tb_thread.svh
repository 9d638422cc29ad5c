// THREAD PORTS

localparam int PORTS = 8;

typedef struct {
  bit write;
  int window;
  int offset;
  logic [31:0] wdata;
  logic [3:0] be;
  longint not_before;
  int id;
} thread_request_t;

typedef struct {
  thread_request_t request;
  logic [5:0] tag;
  longint accept_edge;
  int accept_epoch;
  bit doomed;
} thread_outstanding_t;

// Queue place of one accepted request, for the ready check.
typedef struct {
  logic [5:0] tag;
  longint accept_edge;
  longint response_edge;       // -1 until it responds
} queue_place_t;

localparam int QUEUE_PLACES = 4;
localparam int READY_OFFSETS = 6;

typedef enum int {
  GENERATE_POOL,   // random windows from the pool, random offsets
  GENERATE_HOT     // a few words, many collisions
} generate_mode_e;

class hc_thread_agent;
  thread_request_t queue [PORTS][$];
  bit presenting [PORTS];
  thread_request_t current [PORTS];
  logic [5:0] current_tag [PORTS];
  thread_outstanding_t outstanding [PORTS][$];
  bit [63:0] tag_busy [PORTS];
  int window_busy [WINDOWS];     // queued, presented or outstanding
  bit [31:0] touched [WINDOWS];  // words written while the window was filling

  bit generate_enable [PORTS];
  generate_mode_e generate_mode;
  int pool [$];
  int write_pct;
  int offer_pct;
  int hot_window [$];
  int hot_offset [$];

  longint accepted;
  longint responses;
  longint responses_per_port [PORTS];
  int max_read_latency;
  int min_read_latency;
  longint timeout_cycles;

  // Ready against queue occupancy. A request is seen to leave its queue only
  // through its response, which follows the grant at one fixed latency. Each
  // offset J from 0 to 5 predicts ready in every cycle, and ready must follow
  // one offset for the whole run.
  queue_place_t places [PORTS][$];
  logic ready_history [PORTS][8];
  longint ready_from [PORTS];    // first edge judged since the last reset, -1 while off
  bit [READY_OFFSETS-1:0] offset_fits;
  bit ready_failed;
  longint ready_cycles_judged;

  bit result_done [int];
  logic [31:0] result_data [int];
  longint result_edge [int];
  longint result_accept [int];
  int next_id;

  hc_window_memory memory;
  hc_window_table window_table;

  function new(hc_window_memory memory, hc_window_table window_table);
    this.memory = memory;
    this.window_table = window_table;
    for (int p = 0; p < PORTS; p++) begin
      presenting[p] = 0;
      current_tag[p] = '0;
      tag_busy[p] = '0;
      generate_enable[p] = 0;
      responses_per_port[p] = 0;
      ready_from[p] = -1;
    end
    offset_fits = '1;
    ready_failed = 0;
    ready_cycles_judged = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      window_busy[w] = 0;
      touched[w] = '0;
    end
    generate_mode = GENERATE_POOL;
    write_pct = 50;
    offer_pct = 100;
    accepted = 0;
    responses = 0;
    max_read_latency = 0;
    min_read_latency = 1 << 30;
    timeout_cycles = 4000;
    next_id = 1;
  endfunction

  function int push(int port, bit write, int window, int offset, logic [31:0] wdata, logic [3:0] be,
                    longint not_before = 0);
    thread_request_t request;
    request.write = write;
    request.window = window;
    request.offset = offset;
    request.wdata = write ? wdata : 32'h0;
    request.be = be;
    request.not_before = not_before;
    request.id = next_id++;
    queue[port].push_back(request);
    window_busy[window]++;
    return request.id;
  endfunction

  function bit idle();
    for (int p = 0; p < PORTS; p++)
      if (queue[p].size() != 0 || presenting[p] || outstanding[p].size() != 0)
        return 0;
    return 1;
  endfunction

  function int outstanding_count();
    int count = 0;
    for (int p = 0; p < PORTS; p++)
      count += outstanding[p].size();
    return count;
  endfunction

  function void stop_generators();
    for (int p = 0; p < PORTS; p++)
      generate_enable[p] = 0;
  endfunction

  function void start_generators(generate_mode_e mode, int write_pct, int offer_pct);
    this.generate_mode = mode;
    this.write_pct = write_pct;
    this.offer_pct = offer_pct;
    for (int p = 0; p < PORTS; p++)
      generate_enable[p] = 1;
  endfunction

  function void pool_remove(int window);
    foreach (pool[i])
      if (pool[i] == window) begin
        pool.delete(i);
        return;
      end
  endfunction

  function bit generate_request(int port);
    int window;
    int offset;
    bit write;
    if ($urandom_range(0, 99) >= offer_pct)
      return 0;
    if (generate_mode == GENERATE_HOT) begin
      if (hot_window.size() == 0 || hot_offset.size() == 0)
        return 0;
      window = hot_window[$urandom_range(0, hot_window.size() - 1)];
      offset = hot_offset[$urandom_range(0, hot_offset.size() - 1)];
    end else begin
      if (pool.size() == 0)
        return 0;
      window = pool[$urandom_range(0, pool.size() - 1)];
      offset = $urandom_range(0, WORDS - 1);
    end
    write = $urandom_range(0, 99) < write_pct;
    void'(push(port, write, window, offset, random_word(), 4'($urandom_range(0, 15))));
    return 1;
  endfunction

  function logic [5:0] free_tag(int port, output bit found);
    int start;
    start = $urandom_range(0, 63);
    found = 0;
    for (int i = 0; i < 64; i++) begin
      if (!tag_busy[port][(start + i) % 64]) begin
        found = 1;
        return 6'((start + i) % 64);
      end
    end
    return '0;
  endfunction

  // Drive the inputs that the slice samples at edge next_edge.
  function void drive(longint next_edge, output logic [7:0] valid, output logic [7:0] write,
                      output logic [63:0] window, output logic [39:0] offset, output logic [255:0] wdata,
                      output logic [31:0] be, output logic [47:0] tag);
    bit found;
    logic [5:0] new_tag;
    for (int p = 0; p < PORTS; p++) begin
      if (!presenting[p]) begin
        if (queue[p].size() == 0 && generate_enable[p])
          void'(generate_request(p));
        if (queue[p].size() != 0 && queue[p][0].not_before <= next_edge) begin
          new_tag = free_tag(p, found);
          if (found) begin
            current[p] = queue[p].pop_front();
            current_tag[p] = new_tag;
            tag_busy[p][new_tag] = 1'b1;
            presenting[p] = 1;
          end
        end
      end
      if (presenting[p]) begin
        valid[p] = 1'b1;
        write[p] = current[p].write;
        window[p*8 +: 8] = 8'(current[p].window);
        offset[p*5 +: 5] = 5'(current[p].offset);
        wdata[p*32 +: 32] = current[p].wdata;
        be[p*4 +: 4] = current[p].be;
        tag[p*6 +: 6] = current_tag[p];
      end else begin
        valid[p] = 1'b0;
        write[p] = 1'($urandom());
        window[p*8 +: 8] = 8'($urandom());
        offset[p*5 +: 5] = 5'($urandom());
        wdata[p*32 +: 32] = $urandom();
        be[p*4 +: 4] = 4'($urandom());
        tag[p*6 +: 6] = 6'($urandom());
      end
    end
  endfunction

  static function int bank_of(int offset);
    return (offset >> 1) & 15;
  endfunction

  // Outcome of one access, by the ordering rule: a read sees every write to its
  // word that responded in an earlier cycle. A window that is not VALID or FREE,
  // or that changed owner while the access was in flight, leaves it free.
  function void complete(thread_outstanding_t entry, logic [31:0] data, longint at_edge);
    thread_request_t request;
    bit settled;
    window_state_e state;
    int latency;
    request = entry.request;
    state = window_table.state[request.window];
    settled = !entry.doomed && entry.accept_epoch == window_table.epoch[request.window]
              && (state == WIN_VALID || state == WIN_FREE);
    latency = int'(at_edge - entry.accept_edge);
    trace(request.window, $sformatf("%s offset %0d data %h be %h accepted %0d, %s, state %s",
                                    request.write ? "write" : "read", request.offset,
                                    request.write ? request.wdata : data, request.be, entry.accept_edge,
                                    settled ? "settled" : "unsettled", state.name()));
    if (request.write) begin
      if (data != 32'h0)
        bench_fail($sformatf("write response of window %0d offset %0d carries data %h, expected 0",
                             request.window, request.offset, data));
      if (settled) begin
        memory.write(request.window, request.offset, request.wdata, request.be);
        if (state == WIN_VALID)
          window_table.thread_write(request.window, request.offset, request.be);
      end else begin
        memory.forget_bytes(request.window, request.offset, request.be);
        if (state == WIN_FILLING || state == WIN_FAILING)
          touched[request.window][request.offset] = 1'b1;
        if (state != WIN_FREE)
          window_table.dirty_maybe[request.window][request.offset / 16] = 1;
      end
    end else begin
      if (settled && !memory.agrees(request.window, request.offset, data))
        bench_fail($sformatf("read of window %0d offset %0d returned %h, expected %h (accepted at edge %0d)",
                             request.window, request.offset, data,
                             memory.expected(request.window, request.offset), entry.accept_edge));
      if (latency > max_read_latency)
        max_read_latency = latency;
      if (latency < min_read_latency)
        min_read_latency = latency;
    end
    if (request.id > 0) begin
      result_done[request.id] = 1;
      result_data[request.id] = data;
      result_edge[request.id] = at_edge;
      result_accept[request.id] = entry.accept_edge;
    end
  endfunction

  function void sample(longint at_edge, logic [7:0] valid_driven, logic [7:0] ready, logic [7:0] rsp_valid,
                       logic [47:0] rsp_tag, logic [255:0] rsp_data);
    thread_outstanding_t done_entries [$];
    logic [31:0] done_data [$];
    int index;
    int bank;
    bit [15:0] banks_seen;

    // RESPONSES
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_valid[p]) begin
        index = -1;
        foreach (outstanding[p][i]) begin
          if (outstanding[p][i].tag == rsp_tag[p*6 +: 6]) begin
            index = i;
            break;
          end
        end
        if (index < 0) begin
          bench_fail($sformatf("port %0d response with tag %0d and no request outstanding", p, rsp_tag[p*6 +: 6]));
          continue;
        end
        bank = bank_of(outstanding[p][index].request.offset);
        for (int i = 0; i < index; i++) begin
          if (!outstanding[p][i].doomed && bank_of(outstanding[p][i].request.offset) == bank)
            bench_fail($sformatf("port %0d bank %0d: tag %0d responded before tag %0d, accepted earlier", p, bank,
                                 outstanding[p][index].tag, outstanding[p][i].tag));
        end
        foreach (places[p][i]) begin
          if (places[p][i].response_edge < 0 && places[p][i].tag == rsp_tag[p*6 +: 6]) begin
            places[p][i].response_edge = at_edge;
            break;
          end
        end
        done_entries.push_back(outstanding[p][index]);
        done_data.push_back(rsp_data[p*32 +: 32]);
        tag_busy[p][outstanding[p][index].tag] = 1'b0;
        window_busy[outstanding[p][index].request.window]--;
        outstanding[p].delete(index);
        responses++;
        responses_per_port[p]++;
      end
    end
    banks_seen = '0;
    foreach (done_entries[i]) begin
      bank = bank_of(done_entries[i].request.offset);
      if (banks_seen[bank] && !done_entries[i].doomed)
        bench_fail($sformatf("two accesses to bank %0d responded in one cycle", bank));
      banks_seen[bank] = 1'b1;
    end
    foreach (done_entries[i])
      complete(done_entries[i], done_data[i], at_edge);

    // ACCEPTANCE
    for (int p = 0; p < PORTS; p++)
      if (ready_from[p] < 0 && ready[p] === 1'b1)
        ready_from[p] = at_edge;
    for (int p = 0; p < PORTS; p++) begin
      if (presenting[p] && valid_driven[p] && ready[p]) begin
        thread_outstanding_t entry;
        entry.request = current[p];
        entry.tag = current_tag[p];
        entry.accept_edge = at_edge;
        entry.accept_epoch = window_table.epoch[current[p].window];
        entry.doomed = 0;
        if (current[p].write && window_table.state[current[p].window] != WIN_VALID
            && window_table.state[current[p].window] != WIN_FREE)
          memory.forget_bytes(current[p].window, current[p].offset, current[p].be);
        outstanding[p].push_back(entry);
        presenting[p] = 0;
        accepted++;
        if (ready_from[p] >= 0) begin
          queue_place_t place;
          place.tag = current_tag[p];
          place.accept_edge = at_edge;
          place.response_edge = -1;
          places[p].push_back(place);
        end
      end
    end

    // READY
    for (int p = 0; p < PORTS; p++) begin
      ready_history[p][at_edge % 8] = ready[p];
      if (ready_from[p] >= 0 && at_edge - READY_OFFSETS >= ready_from[p])
        judge_ready(p, at_edge - READY_OFFSETS);
    end

    // SERVICE BOUND
    if (at_edge % 64 == 0) begin
      for (int p = 0; p < PORTS; p++) begin
        if (outstanding[p].size() != 0 && !outstanding[p][0].doomed
            && at_edge - outstanding[p][0].accept_edge > timeout_cycles)
          bench_fail($sformatf("port %0d tag %0d accepted at edge %0d has no response after %0d cycles", p,
                               outstanding[p][0].tag, outstanding[p][0].accept_edge, timeout_cycles));
      end
    end
  endfunction

  // Ready in the cycle before edge t says whether the queue has a free place,
  // counting the requests accepted before edge t that leave at edge t or
  // later. With offset J such a request answers after edge t + J.
  // Responses up to edge t + 5 are known when this runs.
  function void judge_ready(int port, longint t);
    int queued;
    bit expected;
    bit [READY_OFFSETS-1:0] fits_before;
    fits_before = offset_fits;
    for (int j = 0; j < READY_OFFSETS; j++) begin
      queued = 0;
      foreach (places[port][i])
        if (places[port][i].accept_edge < t
            && (places[port][i].response_edge < 0 || places[port][i].response_edge > t + j))
          queued++;
      expected = queued < QUEUE_PLACES;
      if (ready_history[port][t % 8] !== expected) begin
        offset_fits[j] = 1'b0;
        if (fits_before != 0 && offset_fits == 0 && !ready_failed) begin
          ready_failed = 1;
          bench_fail($sformatf("port %0d thr_req_ready %b before edge %0d with %0d requests queued, so no offset fits (the last one left counts requests answering after edge %0d)",
                               port, ready_history[port][t % 8], t, queued, t + j));
        end
      end
    end
    ready_cycles_judged++;

    // Places that responded by edge t count for no later edge.
    for (int i = places[port].size() - 1; i >= 0; i--)
      if (places[port][i].response_edge >= 0 && places[port][i].response_edge <= t)
        places[port].delete(i);
  endfunction

  // A release passed: writes still in flight may or may not be written back.
  function void forget_in_flight(int window);
    for (int p = 0; p < PORTS; p++)
      foreach (outstanding[p][i])
        if (outstanding[p][i].request.write && outstanding[p][i].request.window == window)
          memory.forget_bytes(window, outstanding[p][i].request.offset, outstanding[p][i].request.be);
  endfunction

  // A core reset: every accepted request gets at most one response, and only
  // until its logic is in reset; writes in flight may or may not land.
  function void doom_all();
    stop_ready_check();
    for (int p = 0; p < PORTS; p++) begin
      foreach (outstanding[p][i]) begin
        outstanding[p][i].doomed = 1;
        if (outstanding[p][i].request.write)
          memory.forget_bytes(outstanding[p][i].request.window, outstanding[p][i].request.offset,
                              outstanding[p][i].request.be);
      end
    end
  endfunction

  function void stop_ready_check();
    for (int p = 0; p < PORTS; p++) begin
      ready_from[p] = -1;
      places[p].delete();
    end
  endfunction

  function void drop_all();
    stop_ready_check();
    for (int p = 0; p < PORTS; p++) begin
      foreach (outstanding[p][i]) begin
        tag_busy[p][outstanding[p][i].tag] = 1'b0;
        window_busy[outstanding[p][i].request.window]--;
      end
      outstanding[p].delete();
    end
    for (int w = 0; w < WINDOWS; w++)
      touched[w] = '0;
  endfunction

  // Drop what is queued, and what is offered to a port whose logic is in reset.
  function void flush_queues();
    for (int p = 0; p < PORTS; p++) begin
      foreach (queue[p][i])
        window_busy[queue[p][i].window]--;
      queue[p].delete();
      if (presenting[p]) begin
        window_busy[current[p].window]--;
        tag_busy[p][current_tag[p]] = 1'b0;
        presenting[p] = 0;
      end
    end
  endfunction
endclass
