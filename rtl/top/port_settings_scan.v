// Port settings forwarder
`default_nettype none

module port_settings_scan (
    input  wire         clock,

    input  wire [191:0] port_mac,
    input  wire [127:0] port_ipv4,
    input  wire [63:0]  port_udp,
    input  wire [191:0] peer_mac,
    input  wire [127:0] peer_ipv4,

    output reg          setting_valid,
    output reg  [1:0]   setting_port,
    output reg  [2:0]   setting_register,
    output reg  [31:0]  setting_data
);

    // Send every port register in turn, one every other cycle
    // The ACK builder keeps its own copy of these registers. Sending all 28
    // of them again and again brings the copy up to date within 64 host100
    // cycles of any write, and also after a write was lost while sys125 was
    // stopped.
    reg [5:0] position;

    initial begin
        position = 6'd0;
        setting_valid = 1'b0;
        setting_port = 2'd0;
        setting_register = 3'd0;
        setting_data = 32'd0;
    end

    wire [1:0] port = position[5:4];
    wire [2:0] register = position[3:1];
    wire       send = position[0] && register != 3'd7;

    reg [47:0] mac;
    reg [31:0] ipv4;
    reg [15:0] udp;
    reg [47:0] peer;
    reg [31:0] peer_address;
    always @(*)
        case (port)
            2'd0: begin
                mac = port_mac[47:0];
                ipv4 = port_ipv4[31:0];
                udp = port_udp[15:0];
                peer = peer_mac[47:0];
                peer_address = peer_ipv4[31:0];
            end
            2'd1: begin
                mac = port_mac[95:48];
                ipv4 = port_ipv4[63:32];
                udp = port_udp[31:16];
                peer = peer_mac[95:48];
                peer_address = peer_ipv4[63:32];
            end
            2'd2: begin
                mac = port_mac[143:96];
                ipv4 = port_ipv4[95:64];
                udp = port_udp[47:32];
                peer = peer_mac[143:96];
                peer_address = peer_ipv4[95:64];
            end
            default: begin
                mac = port_mac[191:144];
                ipv4 = port_ipv4[127:96];
                udp = port_udp[63:48];
                peer = peer_mac[191:144];
                peer_address = peer_ipv4[127:96];
            end
        endcase

    reg [31:0] value;
    always @(*)
        case (register)
            3'd0:    value = mac[31:0];
            3'd1:    value = {16'd0, mac[47:32]};
            3'd2:    value = ipv4;
            3'd3:    value = {16'd0, udp};
            3'd4:    value = peer[31:0];
            3'd5:    value = {16'd0, peer[47:32]};
            default: value = peer_address;
        endcase

    always @(posedge clock) begin
        position <= position + 6'd1;
        setting_valid <= send;
        setting_port <= port;
        setting_register <= register;
        setting_data <= value;
    end

endmodule

`default_nettype wire
