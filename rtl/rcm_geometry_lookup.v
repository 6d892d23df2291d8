// ==========================================================================
// rcm_geometry_lookup.v
// Geometry table of one layer with its read slots
// ==========================================================================

module rcm_geometry_lookup #(
    parameter [2:0] LAYER = 3'd0
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         scan_mode,

    // Functional reads
    input  wire         read_first,
    input  wire         read_second,
    input  wire [8:0]   first_index,
    input  wire [8:0]   second_index,
    output wire [63:0]  entry,

    // Ring access
    input  wire         table_request,
    input  wire         table_write,
    input  wire [2:0]   table_layer,
    input  wire [8:0]   table_index,
    input  wire [31:0]  table_write_data,
    output wire [31:0]  table_read_data,
    output reg          table_done
);

    // ======================================================================
    // Access slot
    // ======================================================================

    // ring_issued steers the SRAM enable, so it and the rest of the slot
    // control take a synchronous clear and no asynchronous reset.
    reg ring_issued;
    reg first_pending;
    reg second_pending;
    reg ring_pending;
    reg ring_read_pending;

    wire functional_read = read_first | read_second;
    wire layer_request   = table_request & (table_layer == LAYER);

    // A ring access takes the first edge without a functional read, and
    // only once while the request stays high.
    wire ring_access = layer_request & ~ring_issued & ~functional_read;

    wire        memory_enable  = functional_read | ring_access;
    wire        memory_write   = ring_access & table_write;
    wire [8:0]  memory_address = read_first ? first_index : (read_second ? second_index : table_index);
    wire [31:0] memory_data;

    always @(posedge clk) begin
        if (!reset_n) begin
            ring_issued       <= 1'b0;
            first_pending     <= 1'b0;
            second_pending    <= 1'b0;
            ring_pending      <= 1'b0;
            ring_read_pending <= 1'b0;
            table_done        <= 1'b0;
        end else begin
            ring_issued       <= layer_request & (ring_issued | ring_access);
            first_pending     <= read_first;
            second_pending    <= read_second;
            ring_pending      <= ring_access;
            ring_read_pending <= ring_access & ~table_write;
            table_done        <= ring_pending;
        end
    end

    // ======================================================================
    // Table memory
    // ======================================================================

    rcm_sram_512x32 u_table (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (table_write_data),
        .scan_mode  (scan_mode),
        .read_data  (memory_data)
    );

    // ======================================================================
    // Read-data registers
    // ======================================================================

    // The read data reaches these registers with no logic in between,
    // because the SRAM clock-to-output leaves little of the cycle.
    wire first_entry_clk;
    wire second_entry_clk;
    wire ring_entry_clk;

    rcm_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_pending),
        .test_enable (scan_en),
        .gated_clk   (first_entry_clk)
    );

    rcm_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_pending),
        .test_enable (scan_en),
        .gated_clk   (second_entry_clk)
    );

    rcm_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (ring_read_pending),
        .test_enable (scan_en),
        .gated_clk   (ring_entry_clk)
    );

    reg [31:0] first_entry;
    reg [31:0] second_entry;
    reg [31:0] ring_entry;

    always @(posedge first_entry_clk) begin
        first_entry <= memory_data;
    end

    always @(posedge second_entry_clk) begin
        second_entry <= memory_data;
    end

    always @(posedge ring_entry_clk) begin
        ring_entry <= memory_data;
    end

    assign entry           = {second_entry, first_entry};
    assign table_read_data = ring_entry;

endmodule
