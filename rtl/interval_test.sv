// ============================================================================
// interval_test.sv : slab interval test and entry distance
// ============================================================================

module interval_test (
  input  logic [2:0][23:0] entries,
  input  logic [2:0][23:0] exits,
  input  logic [2:0]       flags,
  input  logic [23:0]      tmin_key,
  input  logic [23:0]      tmax_key,
  input  logic [1:0]       limit_nan,
  input  logic             active,
  output logic             hit,
  output logic [23:0]      distance
);

  // --------------------------------------------------------------------------
  // Plane keys
  // --------------------------------------------------------------------------

  // The multiply-adds give only +0 as zero, so their key needs no zero test.
  // A flagged plane keeps only its sign, and one through the origin is NaN.
  logic [3:0][23:0] entry_value;
  logic [3:0][23:0] entry_key;
  logic [3:0][23:0] exit_key;
  logic [7:0]       nan;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [23:0] entry;
      logic [23:0] leave;
      logic        entry_nan;
      logic        leave_nan;
      entry     = entries[axis];
      leave     = exits[axis];
      entry_nan = (entry[22:15] == 8'hFF) & (entry[14:0] != 15'd0);
      leave_nan = (leave[22:15] == 8'hFF) & (leave[14:0] != 15'd0);
      if (flags[axis]) begin
        entry_value[axis] = {entry[23], 8'hFF, 15'd0};
        entry_key[axis]   = entry[23] ? 24'h007FFF : 24'hFF8000;
        exit_key[axis]    = leave[23] ? 24'h007FFF : 24'hFF8000;
        nan[axis]         = entry_nan | (entry[22:15] == 8'd0);
        nan[4 + axis]     = leave_nan | (leave[22:15] == 8'd0);
      end else begin
        entry_value[axis] = entry;
        entry_key[axis]   = {~entry[23], entry[22:0] ^ {23{entry[23]}}};
        exit_key[axis]    = {~leave[23], leave[22:0] ^ {23{leave[23]}}};
        nan[axis]         = entry_nan;
        nan[4 + axis]     = leave_nan;
      end
    end
    entry_key[3]   = tmin_key;
    exit_key[3]    = tmax_key;
    entry_value[3] = tmin_key[23] ? {1'b0, tmin_key[22:0]} : ~tmin_key;
    nan[3]         = limit_nan[0];
    nan[7]         = limit_nan[1];
  end


  // --------------------------------------------------------------------------
  // Interval order
  // --------------------------------------------------------------------------

  // Every entry is compared with every exit in parallel instead of comparing
  // the largest entry with the smallest exit, which halves the depth.
  logic [15:0] ordered;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      for (int leave = 0; leave < 4; leave++) begin
        ordered[4*entry+leave] = entry_key[entry] <= exit_key[leave];
      end
    end
  end

  assign hit = active & ~(|nan) & (&ordered);

  // --------------------------------------------------------------------------
  // Largest entry
  // --------------------------------------------------------------------------

  logic        x_over_y;
  logic        x_over_z;
  logic        x_over_tmin;
  logic        y_over_z;
  logic        y_over_tmin;
  logic        z_over_tmin;
  logic [3:0]  winner;

  assign x_over_y    = entry_key[0] >= entry_key[1];
  assign x_over_z    = entry_key[0] >= entry_key[2];
  assign x_over_tmin = entry_key[0] >= entry_key[3];
  assign y_over_z    = entry_key[1] >= entry_key[2];
  assign y_over_tmin = entry_key[1] >= entry_key[3];
  assign z_over_tmin = entry_key[2] >= entry_key[3];

  // ties go to the lowest index
  assign winner[0] = x_over_y & x_over_z & x_over_tmin;
  assign winner[1] = ~x_over_y & y_over_z & y_over_tmin;
  assign winner[2] = ~x_over_z & ~y_over_z & z_over_tmin;
  assign winner[3] = ~x_over_tmin & ~y_over_tmin & ~z_over_tmin;

  always_comb begin
    distance = 24'd0;
    for (int index = 0; index < 4; index++) begin
      distance = distance | ({24{winner[index] & hit}} & entry_value[index]);
    end
  end

endmodule
