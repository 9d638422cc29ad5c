// PACKET RING

class hc_ring_agent;
  int valid_pct;
  logic history_valid [4];
  logic [543:0] history_data [4];
  longint first_edge;
  longint beats_in;
  longint beats_checked;
  int max_latency;
  int min_latency;

  function new();
    valid_pct = 50;
    first_edge = -1;
    beats_in = 0;
    beats_checked = 0;
    max_latency = 0;
    min_latency = 1 << 30;
    for (int i = 0; i < 4; i++) begin
      history_valid[i] = 1'b0;
      history_data[i] = '0;
    end
  endfunction

  function void drive(output logic valid, output logic [543:0] data);
    valid = $urandom_range(0, 99) < valid_pct;
    for (int i = 0; i < 17; i++)
      data[i*32 +: 32] = $urandom();
  endfunction

  // Latency of a beat that did not come out at exactly two cycles, for the report.
  function int found_latency(logic [543:0] data);
    for (int delay = 1; delay < 4; delay++)
      if (history_valid[(current_edge - delay) % 4] && history_data[(current_edge - delay) % 4] == data)
        return delay;
    return -1;
  endfunction

  function void sample(longint at_edge, logic in_valid, logic [543:0] in_data, logic out_valid,
                       logic [543:0] out_data);
    int slot;
    int latency;
    if (first_edge < 0)
      first_edge = at_edge;
    if (at_edge >= first_edge + 2) begin
      slot = int'((at_edge - 2) % 4);
      if (out_valid !== history_valid[slot]) begin
        bench_fail($sformatf("ring_out_valid is %b, ring_in_valid two cycles earlier was %b", out_valid,
                             history_valid[slot]));
      end else if (out_valid) begin
        if (out_data !== history_data[slot]) begin
          latency = found_latency(out_data);
          if (latency > max_latency)
            max_latency = latency;
          bench_fail($sformatf("ring beat out after %0d cycles or corrupted, expected exactly 2", latency));
        end
        beats_checked++;
        if (2 > max_latency)
          max_latency = 2;
        if (2 < min_latency)
          min_latency = 2;
      end
    end
    history_valid[at_edge % 4] = in_valid;
    history_data[at_edge % 4] = in_data;
    if (in_valid)
      beats_in++;
  endfunction
endclass
