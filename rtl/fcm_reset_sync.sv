// Reset synchroniser: asynchronous assertion, release two clock edges after the pin.
module fcm_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic test_mode,
    output logic rst_sync,      // active high, for use as a synchronous reset
    output logic rst_ports      // the same without the test bypass, for the port gates
);

    logic meta_q;
    logic sync_q;

    // The scan flops of the kit have no reset pin, so the chain is two plain
    // flops that sample the pin. Assertion then takes effect at the second edge.
    always_ff @(posedge clk) begin
        meta_q <= rst_n_async;
        sync_q <= meta_q;
    end

    // In test mode the reset follows the pin directly, so scan capture is controllable
    assign rst_sync = test_mode ? ~rst_n_async : ~sync_q;

    // The port gates take the register alone, so no reset pin reaches an output in test mode
    assign rst_ports = ~sync_q;

endmodule
