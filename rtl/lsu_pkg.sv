// Kowhai-LSU shared definitions

package lsu_pkg;

    // Miss service commands to the banks
    localparam logic [2:0] CMD_NOP      = 3'd0;
    localparam logic [2:0] CMD_FLUSH    = 3'd1;
    localparam logic [2:0] CMD_VICTIM   = 3'd2;
    localparam logic [2:0] CMD_PREREAD  = 3'd3;
    localparam logic [2:0] CMD_TAGWRITE = 3'd4;
    localparam logic [2:0] CMD_SWEEP    = 3'd5;
    localparam logic [2:0] CMD_DONE     = 3'd6;

    // Tag entry fields
    localparam int TAG_BITS     = 18;
    localparam int TAG_FETCHED  = 18;
    localparam int TAG_VALID    = 19;
    localparam int ENTRY_BITS   = 32;

    // Address fields
    localparam int LINE_BITS    = 26;
    localparam int SET_BITS     = 8;

endpackage
