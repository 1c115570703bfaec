#pragma once

#include "knn_model.h"

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace tb {

using Bytes = std::vector<uint8_t>;

struct PortAddress {
    std::array<uint8_t, 6> mac = {};
    uint32_t ip = 0;
    uint16_t udp = 0;
};

PortAddress default_address(int port);

enum class FrameKind {
    points,
    malformed,
    wrong_mac,
    broadcast_points,
    wrong_ethertype,
    wrong_ip,
    bad_ip_checksum,
    fragment,
    wrong_udp_port,
    ip_options,
    runt,
    oversize,
    arp_request,
    arp_other,
};

bool frame_kind(const std::string& name, FrameKind& kind);

// Ethernet frame without preamble and FCS, padded to 60 bytes
Bytes point_frame(const PortAddress& port, int port_index, uint32_t frame, uint32_t sequence,
                  const std::vector<knn::RawPoint>& points, FrameKind kind);
Bytes arp_request(const PortAddress& port, int port_index, uint32_t target_ip, uint32_t requester_ip);

struct ArpCheck {
    bool reply = false;
    uint32_t requester_ip = 0;
    std::string problem;
};

// checks a frame sent by the design as the reply to a request from port_index's lidar and returns the
// requester's IP address, which tells the requests apart
ArpCheck check_arp_reply(const Bytes& frame, const PortAddress& port, int port_index);

uint32_t lidar_ip(int port_index);
std::array<uint8_t, 6> lidar_mac(int port_index);

}
