// WINDOW COMMANDS

typedef struct {
  bit release_command;
  logic [23:0] handle;
  int window;
  logic [5:0] tag;
  longint not_before;
  int id;
} command_t;

class hc_command_agent;
  command_t queue [$];
  bit presenting;
  command_t current;
  int bench_id_of [int];         // model record id -> bench id
  longint acquires_in_flight [$]; // model ids of acquires accepted and not answered
  int next_id;

  bit result_done [int];
  win_status_e result_status [int];
  int result_window [int];
  longint result_edge [int];
  longint result_accept [int];
  bit result_release [int];
  logic [23:0] result_handle [int];

  // Acquires answered OK, for the test to pick up.
  int new_windows [$];
  logic [5:0] window_tag [WINDOWS];
  logic [23:0] window_handle [WINDOWS];
  longint release_ok_edge [logic [23:0]];
  longint acquire_ok_count;
  longint release_ok_count;
  bit collect_new_windows;

  hc_window_table window_table;
  hc_thread_agent threads;

  function new(hc_window_table window_table, hc_thread_agent threads);
    this.window_table = window_table;
    this.threads = threads;
    presenting = 0;
    next_id = 1;
    acquire_ok_count = 0;
    release_ok_count = 0;
    collect_new_windows = 1;
    for (int w = 0; w < WINDOWS; w++) begin
      window_tag[w] = '0;
      window_handle[w] = '0;
    end
  endfunction

  function int push_acquire(logic [23:0] handle, logic [5:0] tag, longint not_before = 0);
    command_t command;
    command.release_command = 0;
    command.handle = handle;
    command.window = 0;
    command.tag = tag;
    command.not_before = not_before;
    command.id = next_id++;
    queue.push_back(command);
    return command.id;
  endfunction

  function int push_release(int window, logic [5:0] tag, longint not_before = 0);
    command_t command;
    command.release_command = 1;
    command.handle = 24'($urandom());
    command.window = window;
    command.tag = tag;
    command.not_before = not_before;
    command.id = next_id++;
    queue.push_back(command);
    return command.id;
  endfunction

  // Drop what is queued, and the command offered while the logic is in reset.
  function void flush_queue();
    queue.delete();
    presenting = 0;
  endfunction

  function bit idle();
    return queue.size() == 0 && !presenting && window_table.acquires.size() == 0 && window_table.releases.size() == 0;
  endfunction

  function bit tag_in_flight(logic [5:0] tag);
    foreach (window_table.acquires[i])
      if (window_table.acquires[i].tag == tag)
        return 1;
    foreach (queue[i])
      if (!queue[i].release_command && queue[i].tag == tag)
        return 1;
    if (presenting && !current.release_command && current.tag == tag)
      return 1;
    return 0;
  endfunction

  // An owner tag that no acquire in flight uses, so that answers can be matched.
  function logic [5:0] fresh_tag();
    logic [5:0] tag;
    for (int i = 0; i < 256; i++) begin
      tag = 6'($urandom());
      if (!tag_in_flight(tag))
        return tag;
    end
    bench_fail("no free owner tag for an acquire");
    return '0;
  endfunction

  function void drive(longint next_edge, output logic valid, output logic release_command,
                      output logic [23:0] handle, output logic [7:0] window, output logic [5:0] tag);
    if (!presenting && queue.size() != 0 && queue[0].not_before <= next_edge) begin
      current = queue.pop_front();
      presenting = 1;
    end
    if (presenting) begin
      valid = 1'b1;
      release_command = current.release_command;
      handle = current.handle;
      window = 8'(current.window);
      tag = current.tag;
    end else begin
      valid = 1'b0;
      release_command = 1'($urandom());
      handle = 24'($urandom());
      window = 8'($urandom());
      tag = 6'($urandom());
    end
  endfunction

  function void sample(longint at_edge, logic valid_driven, logic ready, logic rsp_valid, logic rsp_release,
                       logic [7:0] rsp_window, logic [5:0] rsp_tag, logic [1:0] rsp_status);
    int in_flight;
    hc_acquire acquire;
    hc_release release_entry;
    win_status_e status;
    int id;

    // ACCEPTANCE
    in_flight = window_table.acquires.size();
    if (rsp_valid && !rsp_release && in_flight > 0)
      in_flight--;
    if (presenting && valid_driven && ready) begin
      if (in_flight >= 8)
        bench_fail($sformatf("command accepted while %0d acquires are in flight", in_flight));
      if (current.release_command) begin
        trace(current.window, $sformatf("release accepted tag %0d", current.tag));
        release_entry = window_table.release_accepted(current.window, current.tag, at_edge);
        bench_id_of[release_entry.id] = current.id;
        if (release_entry.ok_allowed)
          threads.forget_in_flight(current.window);
      end else begin
        acquire = window_table.acquire_accepted(current.handle, current.tag, at_edge);
        bench_id_of[acquire.id] = current.id;
      end
      result_accept[current.id] = at_edge;
      presenting = 0;
    end

    // RESPONSES
    if (rsp_valid) begin
      status = win_status_e'(rsp_status);
      trace(int'(rsp_window), $sformatf("%s response %s tag %0d", rsp_release ? "release" : "acquire",
                                        status.name(), rsp_tag));
      if (rsp_release) begin
        release_entry = window_table.release_response(win_status_e'(rsp_status), int'(rsp_window), rsp_tag, at_edge);
        if (release_entry == null)
          return;
        id = bench_id_of[release_entry.id];
        if (rsp_status == STATUS_OK) begin
          release_ok_edge[release_entry.handle] = at_edge;
          release_ok_count++;

          // A released window leaves every list of windows to use.
          foreach (new_windows[i])
            if (new_windows[i] == int'(rsp_window)) begin
              new_windows.delete(i);
              break;
            end
          threads.pool_remove(int'(rsp_window));
        end
      end else begin
        acquire = window_table.acquire_response(win_status_e'(rsp_status), int'(rsp_window), rsp_tag, at_edge);
        if (acquire == null)
          return;
        id = bench_id_of[acquire.id];
        if (rsp_status == STATUS_OK) begin
          acquire_ok_count++;
          window_tag[rsp_window] = acquire.tag;
          window_handle[rsp_window] = acquire.handle;
          if (collect_new_windows)
            new_windows.push_back(int'(rsp_window));
        end
        result_handle[id] = acquire.handle;
      end
      result_done[id] = 1;
      result_status[id] = win_status_e'(rsp_status);
      result_window[id] = int'(rsp_window);
      result_edge[id] = at_edge;
      result_release[id] = rsp_release;
    end
  endfunction
endclass
