package fifo_bench_pkg;
  timeunit 1fs;
  timeprecision 1fs;

  typedef longint unsigned draw_t;

  // crossing model of tb/fifo/sync_bit.sv, set by the bench for each case
  typedef enum int {
    SYNC_IDEAL,
    SYNC_SPREAD,
    SYNC_EXTREMES,
    SYNC_LEVELS_LATE,
    SYNC_POINTERS_LATE
  } sync_mode_t;

  sync_mode_t      sync_mode = SYNC_IDEAL;
  int              sync_case = 0;
  longint          crossing_bound = 0;
  longint          crossing_skew = 80_000;
  longint          meta_window = 20_000;
  longint unsigned sync_seed = 1;
  longint unsigned sync_late_count = 0;

  class draws;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function longint unsigned next();
      longint unsigned value;
      state += 64'h9e37_79b9_7f4a_7c15;
      value = state;
      value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
      return value ^ (value >> 31);
    endfunction

    function longint below(longint limit);
      return longint'(next() % draw_t'(limit));
    endfunction

    function longint between(longint low, longint high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  function automatic longint unsigned name_hash(string text);
    longint unsigned hash = 64'hcbf2_9ce4_8422_2325;
    foreach (text[index]) begin
      hash = (hash ^ draw_t'(text[index])) * 64'h0000_0100_0000_01b3;
    end
    return hash;
  endfunction

endpackage
