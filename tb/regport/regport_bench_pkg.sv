package regport_bench_pkg;
  timeunit 1fs;
  timeprecision 1fs;

  typedef longint unsigned draw_t;

  // crossing model of tb/regport/sync_bit.sv, set by the bench for each case
  typedef enum int {
    SYNC_ON_TIME,
    SYNC_RANDOM,
    SYNC_ALL_LATE,
    SYNC_NAMED_LATE
  } sync_mode_t;

  sync_mode_t      sync_mode = SYNC_ON_TIME;
  int              sync_late_percent = 50;
  string           sync_late_name = "";
  longint unsigned sync_late_count = 0;
  longint unsigned sync_change_count = 0;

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

  draws sync_draws = new(1);

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) return 1'b0;
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // whether a change of the synchronizer at path is taken one receiving edge late
  function automatic bit sync_late(string path);
    case (sync_mode)
      SYNC_ON_TIME: return 1'b0;
      SYNC_ALL_LATE: return 1'b1;
      SYNC_NAMED_LATE: return contains(path, sync_late_name);
      default: return sync_draws.percent(sync_late_percent);
    endcase
  endfunction

endpackage
