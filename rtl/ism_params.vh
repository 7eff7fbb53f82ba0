// array entries that a lane's loader takes each cycle (8 to 32)
localparam ENTRIES_PER_CYCLE = 16;

// lane buffer: a front of registers ahead of 128 beats of SRAM, deep enough
// to cover the SRAM's read while the loader drains ENTRIES_PER_CYCLE / 32
// beats a cycle. The top's credits leave out the head register, so that the
// SRAM fills only when no credit is left.
localparam LANE_FRONT_BEATS = (ENTRIES_PER_CYCLE > 16) ? 6 : 4;
localparam LANE_BUFFER_BEATS = LANE_FRONT_BEATS + 127;
