// ============================================================================
// first_stage.sv  Arrivals and capture at one synchronizer first stage
// ============================================================================

// Changes reach the D pin at their layout arrival times, and the stage
// captures at its own clock arrival. A change inside the setup and hold
// window settles to the old or the new value at random.
class first_stage;
  string   name;
  real     latency;
  real     rise;
  real     fall;
  real     setup;
  real     hold;
  realtime change_time[$];
  logic    change_value[$];
  int      unsettled;

  function new(string name, real latency, real rise, real fall, real setup, real hold);
    this.name    = name;
    this.latency = latency;
    this.rise    = rise;
    this.fall    = fall;
    this.setup   = setup;
    this.hold    = hold;
  endfunction

  // A change of the source at time at, with the path delay of its direction
  function realtime arrive(realtime at, logic value);
    realtime reached = at + (value === 1'b1 ? rise : fall);
    change_time.push_back(reached);
    change_value.push_back(value);
    return reached;
  endfunction

  function logic value_at(realtime at);
    logic value = 1'bx;
    foreach (change_time[i])
      if (change_time[i] <= at)
        value = change_value[i];
    return value;
  endfunction

  // Value taken at the rising clock edge whose source time is given
  function logic capture(realtime source_edge);
    realtime edge_time = source_edge + latency;
    realtime early     = edge_time - setup;
    realtime late      = edge_time + hold;
    logic    settled   = value_at(early);
    logic    arrived   = value_at(late);
    bit      changed   = 0;

    foreach (change_time[i])
      if (change_time[i] > early && change_time[i] <= late && change_value[i] !== settled)
        changed = 1;

    // entries before the window are no longer needed, but the last of them
    while (change_time.size() > 1 && change_time[1] <= early) begin
      void'(change_time.pop_front());
      void'(change_value.pop_front());
    end

    if (!changed)
      return arrived;
    unsettled++;
    return $urandom_range(1, 0) ? arrived : settled;
  endfunction
endclass
