package hc_ref_model;

  localparam int WINDOWS = 256;
  localparam int WORDS = 32;
  localparam int BANKS = 16;

  typedef enum logic [1:0] {
    STATUS_OK    = 2'd0,
    STATUS_FULL  = 2'd1,
    STATUS_BAD   = 2'd2,
    STATUS_ERROR = 2'd3
  } win_status_e;

  // HSIAO (72,64) CODE

  function automatic logic [511:0] hsiao_build_columns();
    logic [511:0] columns;
    int count;
    int weight;
    columns = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      weight = $countones(value[7:0]);
      if (weight == 3 && count < 56) begin
        columns[count*8 +: 8] = value[7:0];
        count++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      weight = $countones(value[7:0]);
      if (weight == 5 && count < 64) begin
        columns[count*8 +: 8] = value[7:0];
        count++;
      end
    end
    return columns;
  endfunction

  localparam logic [511:0] HSIAO_COLUMNS = hsiao_build_columns();

  function automatic logic [511:0] hsiao_build_masks();
    logic [511:0] masks;
    masks = '0;
    for (int i = 0; i < 64; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (HSIAO_COLUMNS[i*8+j])
          masks[j*64+i] = 1'b1;
      end
    end
    return masks;
  endfunction

  localparam logic [511:0] HSIAO_MASKS = hsiao_build_masks();

  // Column of code bit i: data bits 0 to 63, then check bits 0 to 7.
  function automatic logic [7:0] hsiao_column(int bit_index);
    if (bit_index < 64)
      return HSIAO_COLUMNS[bit_index*8 +: 8];
    return 8'(1 << (bit_index - 64));
  endfunction

  function automatic logic [7:0] hsiao_encode(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++)
      check[j] = ^(data & HSIAO_MASKS[j*64 +: 64]);
    return check;
  endfunction

  typedef enum int {
    ECC_CLEAN,
    ECC_CORRECTED,
    ECC_DOUBLE
  } ecc_result_e;

  function automatic ecc_result_e hsiao_decode(input logic [63:0] data, input logic [7:0] check,
                                               output logic [63:0] corrected);
    logic [7:0] syndrome;
    corrected = data;
    syndrome = check ^ hsiao_encode(data);
    if (syndrome == 8'h00)
      return ECC_CLEAN;
    if ($countones(syndrome) == 1)
      return ECC_CORRECTED;
    for (int i = 0; i < 64; i++) begin
      if (HSIAO_COLUMNS[i*8 +: 8] == syndrome) begin
        corrected[i] = ~data[i];
        return ECC_CORRECTED;
      end
    end
    return ECC_DOUBLE;
  endfunction

  function automatic logic [63:0] hsiao_encode_beat(logic [511:0] data);
    logic [63:0] ecc;
    for (int k = 0; k < 8; k++)
      ecc[k*8 +: 8] = hsiao_encode(data[k*64 +: 64]);
    return ecc;
  endfunction

  // WINDOW MEMORY

  // Byte-level contents of every window, with a known flag per byte. A byte
  // is unknown where the specification leaves the outcome free (a write that
  // races a fill or a release, or contents lost in a core reset).
  class hc_window_memory;
    logic [31:0] value [WINDOWS][WORDS];
    logic [3:0]  known [WINDOWS][WORDS];

    function new();
      forget_all();
    endfunction

    function void forget_all();
      for (int w = 0; w < WINDOWS; w++)
        forget_window(w);
    endfunction

    function void forget_window(int window);
      for (int o = 0; o < WORDS; o++) begin
        value[window][o] = '0;
        known[window][o] = '0;
      end
    endfunction

    function void write(int window, int offset, logic [31:0] data, logic [3:0] be);
      for (int i = 0; i < 4; i++) begin
        if (be[i]) begin
          value[window][offset][i*8 +: 8] = data[i*8 +: 8];
          known[window][offset][i] = 1'b1;
        end
      end
    endfunction

    function void forget_half(int window, int half);
      for (int i = 0; i < 16; i++)
        known[window][half*16+i] = '0;
    endfunction

    function void forget_bytes(int window, int offset, logic [3:0] be);
      known[window][offset] = known[window][offset] & ~be;
    endfunction

    // Returns 1 when data agrees with every known byte.
    function bit agrees(int window, int offset, logic [31:0] data);
      for (int i = 0; i < 4; i++) begin
        if (known[window][offset][i] && value[window][offset][i*8 +: 8] != data[i*8 +: 8])
          return 0;
      end
      return 1;
    endfunction

    function logic [31:0] expected(int window, int offset);
      logic [31:0] data;
      for (int i = 0; i < 4; i++)
        data[i*8 +: 8] = known[window][offset][i] ? value[window][offset][i*8 +: 8] : 8'hxx;
      return data;
    endfunction

    // Half h holds offsets 16h to 16h+15; 64-bit word k of the half is bank 8h+k.
    function void set_half(int window, int half, logic [511:0] data);
      for (int i = 0; i < 16; i++) begin
        value[window][half*16+i] = data[i*32 +: 32];
        known[window][half*16+i] = 4'hf;
      end
    endfunction

    function void get_half(int window, int half, output logic [511:0] data, output logic [63:0] known_bytes);
      for (int i = 0; i < 16; i++) begin
        data[i*32 +: 32] = value[window][half*16+i];
        known_bytes[i*4 +: 4] = known[window][half*16+i];
      end
    endfunction

    function bit half_agrees(int window, int half, logic [511:0] data);
      for (int i = 0; i < 16; i++) begin
        if (!agrees(window, half*16+i, data[i*32 +: 32]))
          return 0;
      end
      return 1;
    endfunction
  endclass

  // ERROR COUNTERS

  // A clear and an error that add in one cycle may land in either order. The
  // adds near a clear are kept as slack: the count is then anywhere from the
  // model's value to the value plus the slack, until a read settles it.
  class hc_error_counters;
    logic [7:0] corrected;
    logic [7:0] uncorrected;
    logic [1:0] overflow;
    longint now;                 // edge of the current sample, kept by the bench
    longint add_edge [2][$];     // recent adds of each count, and their amounts
    int add_amount [2][$];
    int slack [2];
    bit overflow_unsure [2];

    function new();
      now = 0;
      reset();
    endfunction

    function void reset();
      corrected = '0;
      uncorrected = '0;
      overflow = '0;
      for (int k = 0; k < 2; k++) begin
        add_edge[k].delete();
        add_amount[k].delete();
        slack[k] = 0;
        overflow_unsure[k] = 0;
      end
    endfunction

    function logic [7:0] count_of(int which);
      return which == 0 ? corrected : uncorrected;
    endfunction

    function void note_add(int which, int amount);
      if (amount == 0)
        return;
      if (slack[which] != 0 && int'(count_of(which)) + slack[which] + amount > 255)
        overflow_unsure[which] = 1;
      add_edge[which].push_back(now);
      add_amount[which].push_back(amount);
      while (add_edge[which].size() != 0 && add_edge[which][0] < now - 1000) begin
        void'(add_edge[which].pop_front());
        void'(add_amount[which].pop_front());
      end
    endfunction

    function void add_corrected(int count);
      note_add(0, count);
      for (int i = 0; i < count; i++) begin
        if (corrected == 8'hff)
          overflow[0] = 1'b1;
        corrected = corrected + 8'd1;
      end
    endfunction

    function void add_uncorrected();
      note_add(1, 1);
      if (uncorrected == 8'hff)
        overflow[1] = 1'b1;
      uncorrected = uncorrected + 8'd1;
    endfunction

    // Adds of beats sent at edge since or later may have come before the
    // clear or after it.
    function void clear(int which, longint since);
      int unsure;
      logic [7:0] previous;
      unsure = 0;
      foreach (add_edge[which][i])
        if (add_edge[which][i] >= since)
          unsure += add_amount[which][i];
      previous = count_of(which);
      if (unsure > int'(previous))
        overflow_unsure[which] = 1;
      if (which == 0)
        corrected = '0;
      else
        uncorrected = '0;
      slack[which] = unsure;
    endfunction

    function bit count_agrees(int which, logic [7:0] value);
      logic [7:0] excess;
      excess = value - count_of(which);
      return int'(excess) <= slack[which];
    endfunction

    function bit overflow_agrees(logic [1:0] value);
      for (int k = 0; k < 2; k++)
        if (!overflow_unsure[k] && value[k] !== overflow[k])
          return 0;
      return 1;
    endfunction

    // A quiet read that agrees becomes the model's value.
    function void settle_count(int which, logic [7:0] value);
      if (which == 0)
        corrected = value;
      else
        uncorrected = value;
      slack[which] = 0;
    endfunction

    function void settle_overflow(logic [1:0] value);
      overflow = value;
      overflow_unsure[0] = 0;
      overflow_unsure[1] = 0;
    endfunction
  endclass

  // REGISTER MAP

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h04;
  localparam logic [7:0] REG_STATUS      = 8'h08;
  localparam logic [7:0] REG_CORRECTED   = 8'h0c;
  localparam logic [7:0] REG_UNCORRECTED = 8'h10;
  localparam logic [7:0] REG_OVERFLOW    = 8'h14;

  localparam logic [31:0] ID_VALUE      = 32'h4843_0001;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0303;
  localparam logic [31:0] CONTROL_MASK  = 32'h0000_030f;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  class hc_register_map;
    logic [31:0] control;
    hc_error_counters counters;
    int status_free;
    int status_read_credits;
    int status_write_credits;

    function new(hc_error_counters counters);
      this.counters = counters;
      status_free = 256;
      status_read_credits = 16;
      status_write_credits = 16;
      reset_register_domain();
    endfunction

    function void reset_register_domain();
      control = CONTROL_RESET;
    endfunction

    function int reread_limit();
      return int'(control[3:0]);
    endfunction

    function bit irq();
      return (counters.overflow[0] && control[8]) || (counters.overflow[1] && control[9]);
    endfunction

    static function bit mapped(logic [7:0] address);
      return {address[7:2], 2'b00} <= REG_OVERFLOW;
    endfunction

    function void read(logic [7:0] address, output logic [31:0] data, output logic [1:0] resp);
      data = '0;
      resp = RESP_OKAY;
      case ({address[7:2], 2'b00})
        REG_ID:          data = ID_VALUE;
        REG_CONTROL:     data = control;
        REG_STATUS:      data = {3'b000, 5'(status_write_credits), 3'b000, 5'(status_read_credits),
                                 7'b0000000, 9'(status_free)};
        REG_CORRECTED:   data = {24'h0, counters.corrected};
        REG_UNCORRECTED: data = {24'h0, counters.uncorrected};
        REG_OVERFLOW:    data = {30'h0, counters.overflow};
        default:         resp = RESP_SLVERR;
      endcase
    endfunction

    // A write to a read-only register is ignored; only an unmapped address
    // is named SLVERR, so the caller decides how strictly it judges bresp there.
    function logic [1:0] write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, longint since = -1);
      logic [31:0] mask;
      for (int i = 0; i < 4; i++)
        mask[i*8 +: 8] = {8{strobe[i]}};
      case ({address[7:2], 2'b00})
        REG_ID, REG_STATUS: ;
        REG_CONTROL:
          control = ((control & ~mask) | (data & mask)) & CONTROL_MASK;
        REG_CORRECTED:
          if (strobe[0])
            counters.clear(0, since < 0 ? counters.now + 1 : since);
        REG_UNCORRECTED:
          if (strobe[0])
            counters.clear(1, since < 0 ? counters.now + 1 : since);
        REG_OVERFLOW:
          if (strobe[0])
            counters.overflow = counters.overflow & ~data[1:0];
        default:
          return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction
  endclass

  // WINDOW TABLE

  typedef enum int {
    WIN_FREE,       // free in the map
    WIN_FILLING,    // taken by an acquire that has not responded
    WIN_VALID,      // acquire answered OK
    WIN_RELEASING,  // a release passed its check and has not responded
    WIN_FAILING     // the acquire has failed and its ERROR has not come out
  } window_state_e;

  class hc_acquire;
    int id;
    logic [23:0] handle;
    logic [5:0] tag;
    longint accept_edge;
    bit resolved;
    int window;                  // -1 for FULL
    bit [WINDOWS-1:0] allowed;
    bit full_allowed;
    bit read_sent [2];
    int reads [2];
    int rereads_owed [2];
    int failures [2];
    bit landed [2];
    bit late_landed [2];         // landed cleanly after the acquire had failed
    bit exhausted;
    bit responded;
    bit released_early;          // its window was released before its OK came out

    function new(int id, logic [23:0] handle, logic [5:0] tag, longint at_edge);
      this.id = id;
      this.handle = handle;
      this.tag = tag;
      this.accept_edge = at_edge;
      resolved = 0;
      window = -1;
      allowed = '0;
      full_allowed = 0;
      for (int h = 0; h < 2; h++) begin
        read_sent[h] = 0;
        reads[h] = 0;
        rereads_owed[h] = 0;
        failures[h] = 0;
        landed[h] = 0;
        late_landed[h] = 0;
      end
      exhausted = 0;
      responded = 0;
      released_early = 0;
    endfunction
  endclass

  class hc_release;
    int id;
    int window;
    logic [5:0] tag;
    longint accept_edge;
    bit ok_allowed;
    bit bad_allowed;
    bit passed;                  // taken as passed by the model
    logic [23:0] handle;
    bit beat_required [2];
    bit beat_allowed [2];
    bit beat_sent [2];
    longint beat_sequence [2];
    bit window_reused;

    function new(int id, int window, logic [5:0] tag, longint at_edge);
      this.id = id;
      this.window = window;
      this.tag = tag;
      this.accept_edge = at_edge;
      ok_allowed = 0;
      bad_allowed = 0;
      passed = 0;
      handle = '0;
      for (int h = 0; h < 2; h++) begin
        beat_required[h] = 0;
        beat_allowed[h] = 0;
        beat_sent[h] = 0;
        beat_sequence[h] = -1;
      end
      window_reused = 0;
    endfunction
  endclass

  // Free map, directory and fill progress, with the outcome that the
  // specification allows for every command. Mismatches are queued in errors.
  class hc_window_table;
    window_state_e state [WINDOWS];
    logic [23:0] handle [WINDOWS];
    logic [5:0] owner [WINDOWS];
    bit held [WINDOWS];
    int epoch [WINDOWS];         // counts every change of owner
    bit dirty_sure [WINDOWS][2];
    bit dirty_maybe [WINDOWS][2];
    int reads_outstanding [WINDOWS];
    hc_acquire acquire_of [WINDOWS];
    hc_release release_of [WINDOWS];

    hc_acquire acquires [$];     // accepted, not yet answered
    hc_release releases [$];     // accepted, not yet answered
    hc_window_memory memory;
    hc_error_counters counters;
    longint credit_edge [longint];   // write-back beat sequence -> edge its credit was sampled
    string errors [$];
    int next_id;

    function new(hc_window_memory memory, hc_error_counters counters);
      this.memory = memory;
      this.counters = counters;
      next_id = 0;
      for (int w = 0; w < WINDOWS; w++)
        epoch[w] = 0;
      reset();
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    // Core reset: every window free, every command dropped.
    function void reset();
      for (int w = 0; w < WINDOWS; w++) begin
        state[w] = WIN_FREE;
        handle[w] = '0;
        owner[w] = '0;
        held[w] = 0;
        epoch[w]++;
        dirty_sure[w][0] = 0;
        dirty_sure[w][1] = 0;
        dirty_maybe[w][0] = 0;
        dirty_maybe[w][1] = 0;
        reads_outstanding[w] = 0;
        acquire_of[w] = null;
        release_of[w] = null;
      end
      acquires.delete();
      releases.delete();
      credit_edge.delete();
    endfunction

    function int free_count();
      int count = 0;
      for (int w = 0; w < WINDOWS; w++)
        if (state[w] == WIN_FREE)
          count++;
      return count;
    endfunction

    function bit may_be_freed(int window);
      return state[window] == WIN_RELEASING || state[window] == WIN_FAILING;
    endfunction

    function int unresolved_count();
      int count = 0;
      foreach (acquires[i])
        if (!acquires[i].resolved)
          count++;
      return count;
    endfunction

    function void claim(hc_acquire acquire, int window);
      if (state[window] == WIN_RELEASING && release_of[window] != null)
        release_of[window].window_reused = 1;
      if (state[window] == WIN_FAILING && acquire_of[window] != null && reads_outstanding[window] != 0)
        error($sformatf("window %0d taken again while %0d fill reads of its failed acquire are outstanding",
                        window, reads_outstanding[window]));
      state[window] = WIN_FILLING;
      epoch[window]++;
      handle[window] = acquire.handle;
      owner[window] = acquire.tag;
      held[window] = 0;
      dirty_sure[window][0] = 0;
      dirty_sure[window][1] = 0;
      dirty_maybe[window][0] = 0;
      dirty_maybe[window][1] = 0;
      acquire_of[window] = acquire;
      acquire.resolved = 1;
      acquire.window = window;
    endfunction

    // The lowest free window is taken at acceptance. Windows whose release or
    // failed acquire has not answered yet may or may not be free already, and
    // acquires that have not shown their window yet may hold any of the lowest ones.
    function hc_acquire acquire_accepted(logic [23:0] handle, logic [5:0] tag, longint at_edge);
      hc_acquire acquire;
      int pending;
      int lowest_free;
      bit uncertain_below;
      int free_below;
      acquire = new(next_id++, handle, tag, at_edge);
      pending = unresolved_count();
      lowest_free = -1;
      uncertain_below = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        if (state[w] == WIN_FREE) begin
          lowest_free = w;
          break;
        end
        if (may_be_freed(w))
          uncertain_below = 1;
      end
      if (pending == 0 && !uncertain_below) begin
        if (lowest_free >= 0) begin
          claim(acquire, lowest_free);
        end else begin
          acquire.resolved = 1;
          acquire.window = -1;
          acquire.full_allowed = 1;
        end
        acquire.allowed = '0;
        if (lowest_free >= 0)
          acquire.allowed[lowest_free] = 1'b1;
      end else begin
        free_below = 0;
        for (int w = 0; w < WINDOWS; w++) begin
          if ((state[w] == WIN_FREE || may_be_freed(w)) && free_below <= pending)
            acquire.allowed[w] = 1'b1;
          if (state[w] == WIN_FREE)
            free_below++;
        end
        acquire.full_allowed = free_below <= pending;
      end
      acquires.push_back(acquire);
      return acquire;
    endfunction

    function hc_acquire find_acquire_by_tag(logic [5:0] tag);
      foreach (acquires[i])
        if (acquires[i].tag == tag)
          return acquires[i];
      return null;
    endfunction

    // A fill read names its window and handle.
    function void fill_read(int window, int half, logic [23:0] read_handle, int limit);
      hc_acquire acquire;
      bit stale;
      acquire = acquire_of[window];
      stale = 1;
      if (acquire != null)
        stale = acquire.responded || state[window] != WIN_FILLING && state[window] != WIN_FAILING
                || acquire.window != window;
      if (stale) begin
        acquire = null;
        foreach (acquires[i]) begin
          if (!acquires[i].resolved && acquires[i].handle == read_handle && acquires[i].allowed[window]
              && (state[window] == WIN_FREE || may_be_freed(window))) begin
            acquire = acquires[i];
            break;
          end
        end
        if (acquire == null) begin
          error($sformatf("fill read of window %0d half %0d handle %h with no acquire that may hold the window",
                          window, half, read_handle));
          return;
        end
        claim(acquire, window);
      end
      if (acquire.handle != read_handle) begin
        error($sformatf("fill read of window %0d carries handle %h, acquire has %h", window, read_handle,
                        acquire.handle));
      end
      if (!acquire.read_sent[half]) begin
        if (half == 1 && !acquire.read_sent[0])
          error($sformatf("fill read of half 1 of window %0d before half 0", window));
        acquire.read_sent[half] = 1;
      end else if (acquire.rereads_owed[half] > 0) begin
        acquire.rereads_owed[half]--;
      end else begin
        error($sformatf("fill read of window %0d half %0d with no failed landing to repeat", window, half));
      end
      acquire.reads[half]++;
      if (acquire.reads[half] > limit + 1)
        error($sformatf("window %0d half %0d read %0d times, limit %0d re-reads", window, half,
                        acquire.reads[half], limit));
      reads_outstanding[window]++;
    endfunction

    // A fill beat leaves packet memory. Landings are judged here, as they are
    // sent, because the slice takes every beat that it has a credit for.
    function void fill_landed(int window, int half, logic [511:0] clean_data, bit double_error,
                              int single_errors, int limit);
      hc_acquire acquire;
      acquire = acquire_of[window];
      reads_outstanding[window]--;
      if (reads_outstanding[window] < 0) begin
        error($sformatf("fill beat for window %0d with no read outstanding", window));
        reads_outstanding[window] = 0;
      end
      if (double_error) begin
        counters.add_uncorrected();
      end else begin
        counters.add_corrected(single_errors);
      end
      if (acquire == null)
        return;
      if (acquire.responded)
        return;
      if (double_error) begin
        acquire.failures[half]++;
        if (acquire.failures[half] > limit) begin
          acquire.exhausted = 1;
          state[window] = WIN_FAILING;
        end else begin
          acquire.rereads_owed[half]++;
        end
      end else if (!acquire.exhausted) begin
        acquire.landed[half] = 1;
        memory.set_half(window, half, clean_data);
      end else begin
        acquire.late_landed[half] = 1;
      end
    endfunction

    function hc_acquire acquire_response(win_status_e status, int window, logic [5:0] tag, longint at_edge);
      hc_acquire acquire;
      acquire = find_acquire_by_tag(tag);
      if (acquire == null) begin
        error($sformatf("acquire response with tag %0d and no acquire outstanding", tag));
        return acquire;
      end
      foreach (acquires[i])
        if (acquires[i] == acquire) begin
          acquires.delete(i);
          break;
        end
      acquire.responded = 1;
      case (status)
        STATUS_FULL: begin
          if (!acquire.full_allowed || acquire.resolved && acquire.window >= 0)
            error($sformatf("acquire tag %0d answered FULL while window %0d was free", tag,
                            acquire.resolved ? acquire.window : lowest_allowed(acquire)));
          if (window != 0)
            error($sformatf("FULL response carries window %0d, expected 0", window));
        end
        STATUS_OK, STATUS_ERROR: begin
          if (!acquire.resolved) begin
            error($sformatf("acquire tag %0d answered %s for window %0d before any fill read", tag,
                            status.name(), window));
            return acquire;
          end
          if (acquire.window != window) begin
            error($sformatf("acquire tag %0d answered window %0d, its fill used window %0d", tag, window,
                            acquire.window));
            return acquire;
          end
          if (acquire_of[window] != acquire) begin
            if (status == STATUS_OK)
              error($sformatf("acquire of window %0d answered OK after the window was taken again", window));
            return acquire;
          end
          if (reads_outstanding[window] != 0)
            error($sformatf("acquire of window %0d answered %s with %0d fill reads outstanding", window,
                            status.name(), reads_outstanding[window]));
          if (status == STATUS_OK) begin
            if (acquire.exhausted)
              error($sformatf("acquire of window %0d answered OK after a half failed its last re-read", window));
            else if (!acquire.landed[0] || !acquire.landed[1])
              error($sformatf("acquire of window %0d answered OK before both halves landed cleanly", window));
            if (!acquire.released_early) begin
              state[window] = WIN_VALID;
              epoch[window]++;
              held[window] = 1;
            end
          end else begin
            if (!acquire.exhausted)
              error($sformatf("acquire of window %0d answered ERROR with no half past its re-read limit", window));
            state[window] = WIN_FREE;
            epoch[window]++;
            held[window] = 0;

            // Discarded beats never reach the banks, so a half that did not
            // land cleanly keeps the words it held before the acquire.
            for (int h = 0; h < 2; h++)
              if (acquire.landed[h] || acquire.late_landed[h])
                memory.forget_half(window, h);
          end
          acquire_of[window] = null;
        end
        default:
          error($sformatf("acquire tag %0d answered BAD", tag));
      endcase
      return acquire;
    endfunction

    function int lowest_allowed(hc_acquire acquire);
      for (int w = 0; w < WINDOWS; w++)
        if (acquire.allowed[w])
          return w;
      return -1;
    endfunction

    // The check of a release: allocated, VALID and still held, and owned by the tag.
    function hc_release release_accepted(int window, logic [5:0] tag, longint at_edge);
      hc_release release_entry;
      hc_acquire acquire;
      bit landed;
      release_entry = new(next_id++, window, tag, at_edge);
      acquire = acquire_of[window];
      landed = 0;
      if (acquire != null)
        landed = acquire.landed[0] && acquire.landed[1] && !acquire.exhausted;
      if (state[window] == WIN_VALID && held[window] && owner[window] == tag) begin
        release_entry.ok_allowed = 1;
      end else if (state[window] == WIN_FILLING && landed && owner[window] == tag && !release_pending(window)) begin
        // Both halves have landed, so the window may be VALID inside already.
        release_entry.ok_allowed = 1;
        release_entry.bad_allowed = 1;
      end else begin
        release_entry.bad_allowed = 1;
      end
      if (release_entry.ok_allowed && !release_entry.bad_allowed)
        pass_release(release_entry);
      releases.push_back(release_entry);
      return release_entry;
    endfunction

    function bit release_pending(int window);
      foreach (releases[i])
        if (releases[i].window == window && (releases[i].passed || releases[i].ok_allowed))
          return 1;
      return 0;
    endfunction

    function void pass_release(hc_release release_entry);
      int window;
      window = release_entry.window;
      release_entry.passed = 1;
      release_entry.handle = handle[window];
      held[window] = 0;
      state[window] = WIN_RELEASING;
      epoch[window]++;
      release_of[window] = release_entry;
      for (int h = 0; h < 2; h++) begin
        release_entry.beat_required[h] = dirty_sure[window][h];
        release_entry.beat_allowed[h] = dirty_sure[window][h] || dirty_maybe[window][h];
      end
    endfunction

    function hc_release find_release(int window, logic [5:0] tag, win_status_e status);
      foreach (releases[i]) begin
        if (releases[i].window == window && releases[i].tag == tag
            && (status == STATUS_OK && releases[i].ok_allowed || status == STATUS_BAD && releases[i].bad_allowed))
          return releases[i];
      end
      foreach (releases[i])
        if (releases[i].window == window && releases[i].tag == tag)
          return releases[i];
      return null;
    endfunction

    function hc_release release_response(win_status_e status, int window, logic [5:0] tag, longint at_edge);
      hc_release release_entry;
      release_entry = find_release(window, tag, status);
      if (release_entry == null) begin
        error($sformatf("release response for window %0d tag %0d with no release outstanding", window, tag));
        return release_entry;
      end
      foreach (releases[i])
        if (releases[i] == release_entry) begin
          releases.delete(i);
          break;
        end
      if (status == STATUS_OK) begin
        if (!release_entry.ok_allowed) begin
          error($sformatf("release of window %0d by tag %0d answered OK, expected BAD", window, tag));
          return release_entry;
        end
        if (!release_entry.passed) begin
          if (release_of[window] != null) begin
            error($sformatf("release of window %0d answered OK twice", window));
            return release_entry;
          end
          pass_release(release_entry);
        end
        // Nested, not joined by &&: a line-coverage build of Verilator 5.046
        // dereferenced the null handle here.
        if (acquire_of[window] != null) begin
          if (!acquire_of[window].responded)
            acquire_of[window].released_early = 1;
        end
        for (int h = 0; h < 2; h++) begin
          if (release_entry.beat_required[h] && !release_entry.beat_sent[h])
            error($sformatf("release of window %0d answered OK without writing back dirty half %0d", window, h));
          if (release_entry.beat_sent[h]) begin
            if (!credit_edge.exists(release_entry.beat_sequence[h]))
              error($sformatf("release of window %0d answered OK before the write credit of half %0d returned",
                              window, h));
            else if (credit_edge[release_entry.beat_sequence[h]] >= at_edge)
              error($sformatf("release of window %0d answered OK at edge %0d, write credit of half %0d at edge %0d",
                              window, at_edge, h, credit_edge[release_entry.beat_sequence[h]]));
          end
        end
        if (!release_entry.window_reused) begin
          state[window] = WIN_FREE;
          epoch[window]++;
          release_of[window] = null;
        end
      end else if (status == STATUS_BAD) begin
        if (!release_entry.bad_allowed)
          error($sformatf("release of window %0d by tag %0d answered BAD, expected OK", window, tag));
      end else begin
        error($sformatf("release of window %0d answered %s", window, status.name()));
      end
      return release_entry;
    endfunction

    // A beat on pm_wr belongs to a release that passed and has that handle.
    function void writeback_beat(logic [23:0] beat_handle, int half, logic [511:0] data, logic [63:0] ecc,
                                 longint beat_number);
      hc_release release_entry;
      release_entry = null;
      foreach (releases[i]) begin
        if (releases[i].passed && releases[i].handle == beat_handle && !releases[i].beat_sent[half]) begin
          release_entry = releases[i];
          break;
        end
      end
      if (release_entry == null) begin
        foreach (releases[i]) begin
          if (releases[i].ok_allowed && !releases[i].passed && release_of[releases[i].window] == null
              && handle[releases[i].window] == beat_handle) begin
            pass_release(releases[i]);
            release_entry = releases[i];
            break;
          end
        end
      end
      if (release_entry == null) begin
        error($sformatf("write-back of handle %h half %0d with no release of that handle in progress",
                        beat_handle, half));
        return;
      end
      if (!release_entry.beat_allowed[half])
        error($sformatf("write-back of clean half %0d of window %0d", half, release_entry.window));
      release_entry.beat_sent[half] = 1;
      release_entry.beat_sequence[half] = beat_number;
      if (ecc != hsiao_encode_beat(data))
        error($sformatf("write-back of window %0d half %0d: check bytes %h, expected %h", release_entry.window, half,
                        ecc, hsiao_encode_beat(data)));
      if (!memory.half_agrees(release_entry.window, half, data)) begin
        for (int i = 0; i < 16; i++) begin
          if (!memory.agrees(release_entry.window, half*16+i, data[i*32 +: 32])) begin
            error($sformatf("write-back of window %0d half %0d: offset %0d is %h, expected %h", release_entry.window, half,
                            half*16+i, data[i*32 +: 32], memory.expected(release_entry.window, half*16+i)));
            break;
          end
        end
      end
    endfunction

    function void writeback_credit(longint beat_number, longint at_edge);
      credit_edge[beat_number] = at_edge;
    endfunction

    // A thread write that responded marks its half dirty; one with no byte
    // enable may or may not.
    function void thread_write(int window, int offset, logic [3:0] be);
      int half;
      half = offset / 16;
      if (be != 0)
        dirty_sure[window][half] = 1;
      else
        dirty_maybe[window][half] = 1;
    endfunction
  endclass

endpackage
