// array entries that a lane's loader takes each cycle (8 to 32)
localparam ENTRIES_PER_CYCLE = 16;

// lane input buffer depth, so that one lane's key of nine beats waits
// there while the loads of a key run side by side
localparam LANE_BUFFER_BEATS = (ENTRIES_PER_CYCLE >= 32) ? 8 : 10;

// places in the loader's queue, each a finished word or a window of
// entries. Below 24 entries a cycle the queue carries a load's lead over its
// pair's handover, and above 16 the loader outruns the port anyway.
localparam LOADER_QUEUE_SLOTS = (ENTRIES_PER_CYCLE > 16) ? 8 : 16;
