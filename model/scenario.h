#pragma once

#include "knn_model.h"

#include <istream>
#include <ostream>
#include <string>
#include <vector>

namespace knn {

struct Step {
    enum class Kind { packet, commit, build, pass, dump, write, read };

    Kind kind = Kind::commit;
    int line = 0;

    int port = 0;
    uint32_t frame = 0;
    uint32_t sequence = 0;
    PacketFault fault = PacketFault::none;
    std::vector<RawPoint> points;

    int shift = 0;

    Transform transform;
    bool cap_given = false;
    uint32_t cap_min_rung = 0;
    uint32_t pass_budget = 0;
    uint32_t census_scale = 0;

    uint32_t address = 0;
    uint32_t value = 0;
};

bool parse_scenario(std::istream& input, std::vector<Step>& steps, std::string& error);
void write_scenario_point(std::ostream& output, const RawPoint& point);

struct Section {
    std::string title;
    std::vector<uint32_t> words;
};

class PassHook {
public:
    virtual ~PassHook() = default;
    virtual PassCounts pass(const Scan& scan, const Keyframe& keyframe, const PassParameters& parameters,
                            const PassResult& result) = 0;
};

struct Registers {
    Transform transform;
    uint32_t cap_min_rung = 0;
    uint32_t pass_budget = default_pass_budget;
    uint32_t census_scale = default_census_scale;
    bool match_enable = false;
    uint32_t match_distance = 0;
    uint32_t census_limit = default_census_limit;
    uint32_t raise_limit = default_raise_limit;
    uint32_t cutoff_limit = default_cutoff_limit;
    uint32_t tail_raise_limit = default_tail_raise_limit;
    uint32_t tail_limit = default_tail_limit;
    uint32_t tail_pace_limit = default_tail_pace_limit;
};

// held from one end-of-pass record to the next
struct MatchRegisters {
    uint32_t matched = 0;
    uint32_t full = 0;
    uint32_t pairs = 0;
    uint32_t sequence = 0xFFFFFFFF;
    uint32_t bound = 0;
};

class Device {
public:
    ScanWriter writer;
    Keyframe keyframe;
    Registers registers;
    uint32_t pass_sequence = 0;
    uint32_t jobs_refused = 0;
    uint32_t last_job = 0;
    uint32_t jobs = 0;
    uint32_t keyframe_voxels = 0;
    MatchRegisters match;

    bool run(const std::vector<Step>& steps, PassHook* hook, std::vector<Section>& sections, std::string& error);
    bool read_register(uint32_t address, uint32_t& value) const;
    bool write_register(uint32_t address, uint32_t value);
};

void write_sections(std::ostream& output, const std::vector<Section>& sections);

}
