// PACKET MEMORY

typedef enum int {
  INJECT_NONE,
  INJECT_SINGLE,       // one bit of one word, data or check
  INJECT_SINGLES,      // one bit in each of a random set of words
  INJECT_SINGLES_ALL,  // one bit in every word
  INJECT_DOUBLE,       // two bits of one word, single-bit errors elsewhere
  INJECT_DOUBLE_ALL,   // two bits of every word
  INJECT_DOUBLE_ONLY,  // two bits of one word, every other word clean
  INJECT_DOUBLE_CHECK  // two check bits of one word
} inject_e;

typedef struct {
  logic [23:0] handle;
  int half;
  int window;
  longint serve_edge;
} pm_read_t;

typedef struct {
  int window;
  int half;
  logic [23:0] handle;
  logic [511:0] data;
  logic [63:0] ecc;
  logic [511:0] clean;
  bit double_error;
  int single_errors;
  longint ready_edge;
  bit timed;           // goes out at exactly ready_edge
} pm_beat_t;

typedef struct {
  longint key;
  logic [511:0] data;
  longint visible_edge;
  longint beat_number;
} pm_write_t;

// Reads are served from the stored packets when they come due, so a read may
// pass a write that is not yet visible. A write credit returns only once the
// beat is stored, in the order the beats came.
class hc_packet_memory;
  logic [511:0] stored [longint];
  logic [511:0] golden [longint];   // every beat received, at once
  pm_read_t reads [$];
  pm_beat_t beats [$];
  pm_write_t writes [$];
  longint read_credit_due [$];
  int reads_open [int];             // window*2+half -> reads that no beat has answered yet

  int fill_credits;
  int slice_read_credits;
  int slice_write_credits;
  longint beat_counter;
  longint reads_taken;
  longint fill_beats_sent;
  longint unanswering_beats;
  longint writeback_beats;

  bit drove_fill;
  pm_beat_t driven_beat;
  bit drove_read_credit;
  bit drove_write_credit;
  longint driven_credit_beat;
  bit in_reset;

  int read_delay_min;
  int read_delay_max;
  int write_delay_min;
  int write_delay_max;
  int credit_delay_min;
  int credit_delay_max;
  bit reorder;
  bit hold_reads;
  bit hold_read_credits;
  bit hold_writes;
  int single_pct;
  int double_pct;
  inject_e plan [longint][$];
  int extra_delay [longint];
  longint beat_edge [longint];      // edge at which the beat for the next read of a packet half goes out

  hc_window_table window_table;
  hc_command_agent commands;
  hc_thread_agent threads;
  hc_register_map registers;

  function new(hc_window_table window_table, hc_command_agent commands, hc_thread_agent threads,
               hc_register_map registers);
    this.window_table = window_table;
    this.commands = commands;
    this.threads = threads;
    this.registers = registers;
    beat_counter = 0;
    reads_taken = 0;
    fill_beats_sent = 0;
    unanswering_beats = 0;
    writeback_beats = 0;
    drove_fill = 0;
    drove_read_credit = 0;
    drove_write_credit = 0;
    driven_credit_beat = 0;
    in_reset = 0;
    read_delay_min = 1;
    read_delay_max = 4;
    write_delay_min = 1;
    write_delay_max = 6;
    credit_delay_min = 0;
    credit_delay_max = 2;
    reorder = 1;
    hold_reads = 0;
    hold_read_credits = 0;
    hold_writes = 0;
    stray_in_reset = 1;
    single_pct = 0;
    double_pct = 0;
    reset();
  endfunction

  static function longint key_of(logic [23:0] handle, int half);
    return longint'(handle) * 2 + half;
  endfunction

  // Contents of a packet that was never written back.
  static function logic [511:0] default_data(logic [23:0] handle, int half);
    logic [511:0] data;
    logic [63:0] state;
    state = {8'h5a, handle, 31'h1234567, 1'(half)} * 64'h9e37_79b9_7f4a_7c15;
    for (int i = 0; i < 8; i++) begin
      state = state ^ (state >> 29);
      state = state * 64'hbf58_476d_1ce4_e5b9;
      state = state ^ (state >> 32);
      data[i*64 +: 64] = state;
    end
    return data;
  endfunction

  function logic [511:0] stored_data(longint key);
    if (stored.exists(key))
      return stored[key];
    return default_data(24'(key >> 1), int'(key & 1));
  endfunction

  function logic [511:0] golden_data(logic [23:0] handle, int half);
    longint key;
    key = key_of(handle, half);
    if (golden.exists(key))
      return golden[key];
    return default_data(handle, half);
  endfunction

  function bit idle();
    return reads.size() == 0 && beats.size() == 0 && writes.size() == 0 && read_credit_due.size() == 0
           && slice_read_credits == 16 && slice_write_credits == 16 && fill_credits == 4;
  endfunction

  function void add_plan(logic [23:0] handle, int half, inject_e kind);
    plan[key_of(handle, half)].push_back(kind);
  endfunction

  // A beat for a window and half that answers no read, sent at exactly edge
  // at_edge on a fill credit like any other. Every 32-bit word differs from
  // the packet's, and the check bytes are correct unless kind injects errors.
  function void add_unanswering_beat(int window, int half, logic [23:0] handle, inject_e kind, longint at_edge);
    pm_beat_t beat;
    logic [31:0] mask;
    beat.window = window;
    beat.half = half;
    beat.handle = handle;
    beat.clean = stored_data(key_of(handle, half));
    for (int i = 0; i < 16; i++) begin
      do
        mask = $urandom();
      while (mask == 32'h0);
      beat.clean[i*32 +: 32] = beat.clean[i*32 +: 32] ^ mask;
    end
    beat.data = beat.clean;
    beat.ecc = hsiao_encode_beat(beat.clean);
    inject(kind, beat);
    beat.ready_edge = at_edge;
    beat.timed = 1;
    beats.push_back(beat);
  endfunction

  // Packet memory is reset with the slice: it drops what it holds for the
  // slice and restores its credit counts. Writes already taken are kept.
  function void reset();
    foreach (writes[i])
      stored[writes[i].key] = writes[i].data;
    writes.delete();
    reads.delete();
    beats.delete();
    read_credit_due.delete();
    reads_open.delete();
    beat_edge.delete();
    fill_credits = 4;
    slice_read_credits = 16;
    slice_write_credits = 16;
  endfunction

  static function void flip(ref logic [511:0] data, ref logic [63:0] ecc, input int word, input int bit_index);
    if (bit_index < 64)
      data[word*64 + bit_index] = ~data[word*64 + bit_index];
    else
      ecc[word*8 + bit_index - 64] = ~ecc[word*8 + bit_index - 64];
  endfunction

  static function void flip_two(ref logic [511:0] data, ref logic [63:0] ecc, input int word);
    int first;
    int second;
    first = $urandom_range(0, 71);
    second = (first + 1 + int'($urandom_range(0, 70))) % 72;
    flip(data, ecc, word, first);
    flip(data, ecc, word, second);
  endfunction

  function void inject(inject_e kind, ref pm_beat_t beat);
    int double_word;
    int first;
    beat.double_error = 0;
    beat.single_errors = 0;
    case (kind)
      INJECT_SINGLE: begin
        flip(beat.data, beat.ecc, $urandom_range(0, 7), $urandom_range(0, 71));
        beat.single_errors = 1;
      end
      INJECT_SINGLES, INJECT_SINGLES_ALL: begin
        for (int k = 0; k < 8; k++) begin
          if (kind == INJECT_SINGLES_ALL || $urandom_range(0, 1) == 1) begin
            flip(beat.data, beat.ecc, k, $urandom_range(0, 71));
            beat.single_errors++;
          end
        end
      end
      INJECT_DOUBLE: begin
        double_word = $urandom_range(0, 7);
        for (int k = 0; k < 8; k++) begin
          if (k == double_word)
            flip_two(beat.data, beat.ecc, k);
          else if ($urandom_range(0, 3) == 0)
            flip(beat.data, beat.ecc, k, $urandom_range(0, 71));
        end
        beat.double_error = 1;
      end
      INJECT_DOUBLE_ALL: begin
        for (int k = 0; k < 8; k++)
          flip_two(beat.data, beat.ecc, k);
        beat.double_error = 1;
      end
      INJECT_DOUBLE_ONLY: begin
        flip_two(beat.data, beat.ecc, $urandom_range(0, 7));
        beat.double_error = 1;
      end
      INJECT_DOUBLE_CHECK: begin
        double_word = $urandom_range(0, 7);
        first = $urandom_range(64, 71);
        flip(beat.data, beat.ecc, double_word, first);
        flip(beat.data, beat.ecc, double_word, 64 + (first - 64 + 1 + int'($urandom_range(0, 6))) % 8);
        beat.double_error = 1;
      end
      default: ;
    endcase
  endfunction

  function void serve(pm_read_t read, longint next_edge);
    pm_beat_t beat;
    longint key;
    inject_e kind;
    hc_acquire acquire;
    key = key_of(read.handle, read.half);
    beat.window = read.window;
    beat.half = read.half;
    beat.handle = read.handle;
    beat.clean = stored_data(key);
    beat.data = beat.clean;
    beat.ecc = hsiao_encode_beat(beat.clean);
    beat.ready_edge = next_edge + $urandom_range(0, 1);
    beat.timed = 0;
    if (beat_edge.exists(key)) begin
      beat.ready_edge = beat_edge[key];
      beat.timed = 1;
      beat_edge.delete(key);
    end

    // Stale data reach a fill only if a release answered OK before its beats were stored.
    acquire = window_table.acquire_of[read.window];
    if (beat.clean != golden_data(read.handle, read.half) && acquire != null
        && commands.release_ok_edge.exists(read.handle)
        && acquire.accept_edge > commands.release_ok_edge[read.handle])
      bench_fail($sformatf("fill read of handle %h half %0d for window %0d finds the write-back of the release that answered OK at edge %0d not yet stored",
                           read.handle, read.half, read.window, commands.release_ok_edge[read.handle]));

    kind = INJECT_NONE;
    if (plan.exists(key) && plan[key].size() != 0)
      kind = plan[key].pop_front();
    else if ($urandom_range(0, 99) < double_pct)
      kind = INJECT_DOUBLE;
    else if ($urandom_range(0, 99) < single_pct)
      kind = INJECT_SINGLES;
    inject(kind, beat);
    beats.push_back(beat);
    read_credit_due.push_back(next_edge + random_range(credit_delay_min, credit_delay_max));
  endfunction

  // Stray credits and beats while the slice's logic is in reset must be ignored.
  bit stray_in_reset;

  function void drive(longint next_edge, logic core_reset_n, bit logic_in_reset, output logic rd_credit,
                      output logic wr_credit,
                      output logic fill_valid, output logic [7:0] fill_window, output logic fill_half,
                      output logic [511:0] fill_data, output logic [63:0] fill_ecc);
    int pick;
    int candidates [$];
    drove_fill = 0;
    drove_read_credit = 0;
    drove_write_credit = 0;
    rd_credit = 1'b0;
    wr_credit = 1'b0;
    fill_valid = 1'b0;
    fill_window = driven_beat.window[7:0];
    fill_half = 1'(driven_beat.half);
    fill_data = driven_beat.data;
    fill_ecc = driven_beat.ecc;
    if (!core_reset_n || in_reset) begin
      if (stray_in_reset && logic_in_reset) begin
        rd_credit = 1'($urandom());
        wr_credit = 1'($urandom());
        fill_valid = 1'($urandom());
        fill_window = 8'($urandom());
        fill_half = 1'($urandom());
        fill_data = {16{$urandom()}};
      end
      return;
    end

    // SERVE READS
    if (!hold_reads) begin
      for (int i = 0; i < reads.size(); i++) begin
        if (reads[i].serve_edge <= next_edge) begin
          serve(reads[i], next_edge);
          reads.delete(i);
          i--;
        end
      end
    end

    // READ CREDITS
    if (!hold_read_credits && read_credit_due.size() != 0 && read_credit_due[0] <= next_edge) begin
      void'(read_credit_due.pop_front());
      rd_credit = 1'b1;
      drove_read_credit = 1;
    end

    // FILL BEATS
    // A timed beat goes ahead of the others, and fails the run if it cannot
    // go out at its edge.
    pick = -1;
    foreach (beats[i])
      if (beats[i].timed && beats[i].ready_edge <= next_edge && (pick < 0 || beats[i].ready_edge < beats[pick].ready_edge))
        pick = i;
    if (pick >= 0 && (fill_credits == 0 || beats[pick].ready_edge != next_edge))
      bench_fail($sformatf("fill beat of window %0d half %0d timed for edge %0d not sent then (%0d fill credits at edge %0d)",
                           beats[pick].window, beats[pick].half, beats[pick].ready_edge, fill_credits, next_edge));
    if (fill_credits > 0) begin
      if (pick < 0) begin
        foreach (beats[i])
          if (!beats[i].timed && beats[i].ready_edge <= next_edge)
            candidates.push_back(i);
        if (candidates.size() != 0)
          pick = reorder ? candidates[$urandom_range(0, candidates.size() - 1)] : candidates[0];
      end
      if (pick >= 0) begin
        driven_beat = beats[pick];
        beats.delete(pick);
        fill_credits--;
        drove_fill = 1;
        fill_valid = 1'b1;
        fill_window = driven_beat.window[7:0];
        fill_half = 1'(driven_beat.half);
        fill_data = driven_beat.data;
        fill_ecc = driven_beat.ecc;
        fill_beats_sent++;
      end
    end

    // WRITES BECOME VISIBLE
    if (!hold_writes && writes.size() != 0 && writes[0].visible_edge <= next_edge) begin
      stored[writes[0].key] = writes[0].data;
      driven_credit_beat = writes[0].beat_number;
      void'(writes.pop_front());
      wr_credit = 1'b1;
      drove_write_credit = 1;
    end
  endfunction

  function void sample(longint at_edge, logic core_reset_n, logic rd_valid, logic [23:0] rd_handle,
                       logic rd_half, logic [7:0] rd_window, logic wr_valid, logic [23:0] wr_handle,
                       logic wr_half, logic [511:0] wr_data, logic [63:0] wr_ecc, logic fill_credit);
    pm_read_t read;
    pm_write_t write;
    longint key;
    int limit;
    int slot;
    limit = registers.reread_limit();

    // BEAT TAKEN BY THE SLICE
    // A beat answers a read of its window and half that no earlier beat has
    // answered. One that answers none must be dropped, so the model never sees it.
    slot = driven_beat.window * 2 + driven_beat.half;
    if (drove_fill && (!reads_open.exists(slot) || reads_open[slot] == 0)) begin
      trace(driven_beat.window, $sformatf("fill half %0d handle %h double %0d singles %0d answers no read",
                                          driven_beat.half, driven_beat.handle, driven_beat.double_error,
                                          driven_beat.single_errors));
      unanswering_beats++;
    end else if (drove_fill) begin
      reads_open[slot]--;
      trace(driven_beat.window, $sformatf("fill half %0d handle %h double %0d singles %0d", driven_beat.half,
                                          driven_beat.handle, driven_beat.double_error, driven_beat.single_errors));
      window_table.fill_landed(driven_beat.window, driven_beat.half, driven_beat.clean, driven_beat.double_error,
                        driven_beat.single_errors, limit);
      if (threads.touched[driven_beat.window] != 0) begin
        for (int i = 0; i < 16; i++)
          if (threads.touched[driven_beat.window][driven_beat.half*16 + i])
            threads.memory.forget_bytes(driven_beat.window, driven_beat.half*16 + i, 4'hf);
      end
    end
    if (drove_write_credit) begin
      note($sformatf("write credit of beat %0d", driven_credit_beat));
      window_table.writeback_credit(driven_credit_beat, at_edge);
      slice_write_credits++;
    end
    if (drove_read_credit)
      slice_read_credits++;

    // What was driven before the pin fell still reaches the slice.
    if (!core_reset_n) begin
      if (!in_reset)
        reset();
      in_reset = 1;
      return;
    end
    in_reset = 0;

    // FILL READS
    if (rd_valid) begin
      if (slice_read_credits <= 0)
        bench_fail($sformatf("fill read of window %0d half %0d sent with no read credit", rd_window, rd_half));
      slice_read_credits--;
      reads_taken++;
      trace(int'(rd_window), $sformatf("fill read half %0d handle %h", rd_half, rd_handle));
      window_table.fill_read(int'(rd_window), int'(rd_half), rd_handle, limit);
      slot = int'(rd_window) * 2 + int'(rd_half);
      reads_open[slot] = reads_open.exists(slot) ? reads_open[slot] + 1 : 1;
      read.handle = rd_handle;
      read.half = int'(rd_half);
      read.window = int'(rd_window);
      key = key_of(rd_handle, int'(rd_half));
      read.serve_edge = at_edge + random_range(read_delay_min, read_delay_max)
                        + (extra_delay.exists(key) ? extra_delay[key] : 0);
      reads.push_back(read);
    end

    // WRITE-BACKS
    if (wr_valid) begin
      if (slice_write_credits <= 0)
        bench_fail($sformatf("write-back of handle %h half %0d sent with no write credit", wr_handle, wr_half));
      slice_write_credits--;
      note($sformatf("write-back beat %0d handle %h half %0d", beat_counter, wr_handle, wr_half));
      window_table.writeback_beat(wr_handle, int'(wr_half), wr_data, wr_ecc, beat_counter);
      key = key_of(wr_handle, int'(wr_half));
      golden[key] = wr_data;
      write.key = key;
      write.data = wr_data;
      write.visible_edge = at_edge + random_range(write_delay_min, write_delay_max);
      write.beat_number = beat_counter;
      writes.push_back(write);
      beat_counter++;
      writeback_beats++;
    end

    // FILL CREDITS
    if (fill_credit) begin
      fill_credits++;
      if (fill_credits > 4)
        bench_fail("pm_fill_credit returned more fill credits than beats were sent");
    end
  endfunction
endclass
