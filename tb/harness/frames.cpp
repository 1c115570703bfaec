#include "frames.h"

#include <cstdio>

namespace tb {

namespace {

void put16(Bytes& bytes, uint32_t value)
{
    bytes.push_back(uint8_t(value >> 8));
    bytes.push_back(uint8_t(value));
}

void put32(Bytes& bytes, uint32_t value)
{
    put16(bytes, value >> 16);
    put16(bytes, value);
}

void put_little32(Bytes& bytes, uint32_t value)
{
    for (int i = 0; i < 4; i++)
        bytes.push_back(uint8_t(value >> (8 * i)));
}

void put_mac(Bytes& bytes, const std::array<uint8_t, 6>& mac)
{
    bytes.insert(bytes.end(), mac.begin(), mac.end());
}

uint16_t ip_checksum(const Bytes& bytes, size_t start, size_t length)
{
    uint32_t sum = 0;
    for (size_t i = 0; i < length; i += 2)
        sum += (uint32_t(bytes[start + i]) << 8) | bytes[start + i + 1];
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

void pad(Bytes& frame)
{
    while (frame.size() < 60)
        frame.push_back(0);
}

}

PortAddress default_address(int port)
{
    PortAddress address;
    address.mac = {0x02, 0x4B, 0x4E, 0x4E, 0x00, uint8_t(port ? 0x02 : 0x01)};
    address.ip = port ? 0xC0A80B02 : 0xC0A80A02;
    address.udp = 0x1CE8;
    return address;
}

uint32_t lidar_ip(int port_index)
{
    return port_index ? 0xC0A80B0A : 0xC0A80A0A;
}

std::array<uint8_t, 6> lidar_mac(int port_index)
{
    return {0x60, 0x76, 0x88, 0x10, 0x20, uint8_t(port_index ? 0x0B : 0x0A)};
}

bool frame_kind(const std::string& name, FrameKind& kind)
{
    static const std::pair<const char*, FrameKind> names[] = {
        {"wrong_mac", FrameKind::wrong_mac},
        {"broadcast_points", FrameKind::broadcast_points},
        {"wrong_ethertype", FrameKind::wrong_ethertype},
        {"wrong_ip", FrameKind::wrong_ip},
        {"bad_ip_checksum", FrameKind::bad_ip_checksum},
        {"fragment", FrameKind::fragment},
        {"wrong_udp_port", FrameKind::wrong_udp_port},
        {"ip_options", FrameKind::ip_options},
        {"runt", FrameKind::runt},
        {"oversize", FrameKind::oversize},
        {"arp_other", FrameKind::arp_other},
    };
    for (const auto& entry : names)
        if (name == entry.first) {
            kind = entry.second;
            return true;
        }
    return false;
}

Bytes point_frame(const PortAddress& port, int port_index, uint32_t frame, uint32_t sequence,
                  const std::vector<knn::RawPoint>& points, FrameKind kind)
{
    Bytes bytes;

    // Ethernet
    if (kind == FrameKind::wrong_mac) {
        std::array<uint8_t, 6> other = port.mac;
        other[5] ^= 0x40;
        put_mac(bytes, other);
    } else if (kind == FrameKind::broadcast_points) {
        put_mac(bytes, {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF});
    } else {
        put_mac(bytes, port.mac);
    }
    put_mac(bytes, lidar_mac(port_index));
    put16(bytes, kind == FrameKind::wrong_ethertype ? 0x86DD : 0x0800);

    // payload in the module's point format
    Bytes payload;
    put16(payload, 0);
    payload[0] = 0x50;
    payload[1] = 0x4B;
    if (kind == FrameKind::malformed)
        payload[1] = 0x4C;
    payload.push_back(1);
    payload.push_back(uint8_t(points.size()));
    put_little32(payload, frame);
    put_little32(payload, sequence);
    put_little32(payload, 0);
    for (const knn::RawPoint& point : points) {
        put_little32(payload, point.x);
        put_little32(payload, point.y);
        put_little32(payload, point.z);
        payload.push_back(uint8_t(point.intensity));
    }

    // IPv4
    size_t ip_start = bytes.size();
    size_t header_length = kind == FrameKind::ip_options ? 24 : 20;
    size_t total = header_length + 8 + payload.size();
    bytes.push_back(uint8_t(0x40 | (header_length / 4)));
    bytes.push_back(0);
    put16(bytes, uint32_t(total));
    put16(bytes, sequence & 0xFFFF);
    put16(bytes, kind == FrameKind::fragment ? 0x2000 : 0x4000);
    bytes.push_back(64);
    bytes.push_back(17);
    put16(bytes, 0);
    put32(bytes, lidar_ip(port_index));
    put32(bytes, kind == FrameKind::wrong_ip ? port.ip ^ 0x100 : port.ip);
    if (kind == FrameKind::ip_options)
        put32(bytes, 0x01010100);
    uint16_t checksum = ip_checksum(bytes, ip_start, header_length);
    if (kind == FrameKind::bad_ip_checksum)
        checksum ^= 0x0101;
    bytes[ip_start + 10] = uint8_t(checksum >> 8);
    bytes[ip_start + 11] = uint8_t(checksum);

    // UDP, checksum left zero
    put16(bytes, 2368);
    put16(bytes, kind == FrameKind::wrong_udp_port ? port.udp + 1 : port.udp);
    put16(bytes, uint32_t(8 + payload.size()));
    put16(bytes, 0);
    bytes.insert(bytes.end(), payload.begin(), payload.end());

    if (kind == FrameKind::runt)
        bytes.resize(40);
    if (kind == FrameKind::oversize)
        while (bytes.size() < 1530)
            bytes.push_back(0xA5);
    if (kind != FrameKind::runt)
        pad(bytes);
    return bytes;
}

Bytes arp_request(const PortAddress& port, int port_index, uint32_t target_ip, uint32_t requester_ip)
{
    (void)port;
    Bytes bytes;
    put_mac(bytes, {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF});
    put_mac(bytes, lidar_mac(port_index));
    put16(bytes, 0x0806);
    put16(bytes, 1);
    put16(bytes, 0x0800);
    bytes.push_back(6);
    bytes.push_back(4);
    put16(bytes, 1);
    put_mac(bytes, lidar_mac(port_index));
    put32(bytes, requester_ip);
    put_mac(bytes, {0, 0, 0, 0, 0, 0});
    put32(bytes, target_ip);
    pad(bytes);
    return bytes;
}

ArpCheck check_arp_reply(const Bytes& frame, const PortAddress& port, int port_index)
{
    ArpCheck check;
    auto expect = [&](bool condition, const char* problem) {
        if (!condition && check.problem.empty())
            check.problem = problem;
    };
    if (frame.size() < 64) {
        check.problem = "frame shorter than 64 bytes";
        return check;
    }
    auto mac_at = [&](size_t offset, const std::array<uint8_t, 6>& mac) {
        for (int i = 0; i < 6; i++)
            if (frame[offset + i] != mac[i])
                return false;
        return true;
    };
    auto word32 = [&](size_t offset) {
        return (uint32_t(frame[offset]) << 24) | (uint32_t(frame[offset + 1]) << 16) | (uint32_t(frame[offset + 2]) << 8)
             | frame[offset + 3];
    };
    expect(mac_at(0, lidar_mac(port_index)), "destination is not the requester");
    expect(mac_at(6, port.mac), "source is not the port's MAC address");
    expect(frame[12] == 0x08 && frame[13] == 0x06, "EtherType is not ARP");
    expect(frame[14] == 0 && frame[15] == 1 && frame[16] == 0x08 && frame[17] == 0x00, "hardware or protocol type");
    expect(frame[18] == 6 && frame[19] == 4, "address lengths");
    expect(frame[20] == 0 && frame[21] == 2, "operation is not a reply");
    expect(mac_at(22, port.mac), "sender hardware address");
    expect(word32(28) == port.ip, "sender protocol address");
    expect(mac_at(32, lidar_mac(port_index)), "target hardware address");
    check.requester_ip = word32(38);
    check.reply = check.problem.empty();
    return check;
}

}
