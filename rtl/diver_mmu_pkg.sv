// ============================================================================
// diver_mmu_pkg.sv : shared types and codes of the core
// ============================================================================

package diver_mmu_pkg;

    // ------------------------------------------------------------------------
    // Fault codes
    // ------------------------------------------------------------------------

    localparam logic [2:0] FAULT_NONE      = 3'd0;
    localparam logic [2:0] FAULT_SEGMENT   = 3'd1;
    localparam logic [2:0] FAULT_PAGE      = 3'd2;
    localparam logic [2:0] FAULT_HOST      = 3'd3;
    localparam logic [2:0] FAULT_BUS       = 3'd4;
    localparam logic [2:0] FAULT_PARTITION = 3'd5;
    localparam logic [2:0] FAULT_DISABLED  = 3'd6;

    // ------------------------------------------------------------------------
    // Walk kinds
    // ------------------------------------------------------------------------

    localparam logic [1:0] KIND_SEGMENT = 2'd0;
    localparam logic [1:0] KIND_GROUP   = 2'd1;
    localparam logic [1:0] KIND_HOST    = 2'd2;

    // ------------------------------------------------------------------------
    // Stage 6 exits
    // ------------------------------------------------------------------------

    localparam logic [1:0] EXIT_RELEASE = 2'd0;
    localparam logic [1:0] EXIT_RESTART = 2'd1;
    localparam logic [1:0] EXIT_WALK    = 2'd3;

    // merge outcome of a walk exit
    localparam logic [1:0] MERGE_LEAD   = 2'd0;
    localparam logic [1:0] MERGE_FOLLOW = 2'd1;
    localparam logic [1:0] MERGE_WOKEN  = 2'd2;

    // ------------------------------------------------------------------------
    // Walk queue entry states
    // ------------------------------------------------------------------------

    localparam logic [2:0] STATE_FREE   = 3'd0;
    localparam logic [2:0] STATE_PIPE   = 3'd1;
    localparam logic [2:0] STATE_FOLLOW = 3'd2;
    localparam logic [2:0] STATE_QUEUED = 3'd3;
    localparam logic [2:0] STATE_READ   = 3'd4;
    localparam logic [2:0] STATE_REPLAY = 3'd5;

    // ------------------------------------------------------------------------
    // Request and pipeline token
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [51:0] page;
        logic [11:0] partition;
        logic [19:0] process;
        logic [5:0]  tag;
    } request_t;

    typedef struct packed {
        logic        valid;
        logic        stale;
        logic [4:0]  entry;
        request_t    request;
    } front_t;

    typedef struct packed {
        logic        valid;
        logic        stale;
        logic [4:0]  entry;
        request_t    request;
        logic        guest;
        logic [2:0]  fault;
        logic        segment_hit;
        logic [39:0] vsid;
        logic [1:0]  page_size;
        logic        pass;
        logic        searched_primary;
        logic        searched_secondary;
        logic [27:0] group_primary;
    } token_t;

endpackage
