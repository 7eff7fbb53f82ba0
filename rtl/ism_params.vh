// array entries that a lane's loader takes each cycle (8 to 32)
localparam ENTRIES_PER_CYCLE = 16;

// lane input buffer depth, so that one lane's key of nine beats waits
// there while the loads of a key run side by side
localparam LANE_BUFFER_BEATS = (ENTRIES_PER_CYCLE >= 32) ? 8 : 10;
