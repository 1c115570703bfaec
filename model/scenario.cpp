#include "scenario.h"

#include <cerrno>
#include <cstdio>
#include <cstdlib>
#include <sstream>

namespace knn {

namespace {

bool parse_number(const std::string& text, int64_t low, int64_t high, int64_t& value)
{
    if (text.empty())
        return false;
    char* end = nullptr;
    errno = 0;
    long long parsed = std::strtoll(text.c_str(), &end, 0);
    if (errno != 0 || *end != '\0' || parsed < low || parsed > high)
        return false;
    value = parsed;
    return true;
}

bool parse_float_bits(const std::string& text, uint32_t& bits)
{
    if (text.size() != 8)
        return false;
    char* end = nullptr;
    unsigned long parsed = std::strtoul(text.c_str(), &end, 16);
    if (*end != '\0')
        return false;
    bits = static_cast<uint32_t>(parsed);
    return true;
}

int32_t sign_extend(uint32_t value, int width)
{
    uint32_t mask = (1u << width) - 1;
    value &= mask;
    if (value >> (width - 1))
        return static_cast<int32_t>(value) - static_cast<int32_t>(1u << width);
    return static_cast<int32_t>(value);
}

}

bool parse_scenario(std::istream& input, std::vector<Step>& steps, std::string& error)
{
    std::string text;
    int line = 0;
    Step* packet = nullptr;

    auto fail = [&](const std::string& message) {
        error = "line " + std::to_string(line) + ": " + message;
        return false;
    };

    auto close_packet = [&]() {
        if (packet && packet->points.empty())
            return false;
        packet = nullptr;
        return true;
    };

    while (std::getline(input, text)) {
        line++;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.resize(hash);
        std::istringstream fields(text);
        std::vector<std::string> words;
        std::string word;
        while (fields >> word)
            words.push_back(word);
        if (words.empty())
            continue;

        const std::string& op = words[0];
        int64_t number = 0;

        if (op == "point") {
            if (!packet)
                return fail("point outside a packet");
            if (words.size() != 5)
                return fail("point needs x, y, z and intensity");
            RawPoint point;
            if (!parse_float_bits(words[1], point.x) || !parse_float_bits(words[2], point.y)
                || !parse_float_bits(words[3], point.z))
                return fail("coordinates must be eight hexadecimal digits");
            if (!parse_number(words[4], 0, 255, number))
                return fail("intensity must be 0 to 255");
            point.intensity = static_cast<uint32_t>(number);
            if (packet->points.size() >= static_cast<size_t>(points_per_packet))
                return fail("a packet holds at most 90 points");
            packet->points.push_back(point);
            continue;
        }

        if (!close_packet())
            return fail("packet without points before this line");

        Step step;
        step.line = line;
        if (op == "packet") {
            if (words.size() < 4 || words.size() > 5)
                return fail("packet needs port, frame, sequence and an optional fault");
            if (words[1] != "A" && words[1] != "B")
                return fail("port must be A or B");
            step.kind = Step::Kind::packet;
            step.port = words[1] == "B" ? 1 : 0;
            if (!parse_number(words[2], 0, 0xFFFFFFFFll, number))
                return fail("bad frame number");
            step.frame = static_cast<uint32_t>(number);
            if (!parse_number(words[3], 0, 0xFFFFFFFFll, number))
                return fail("bad sequence number");
            step.sequence = static_cast<uint32_t>(number);
            if (words.size() == 5) {
                if (words[4] == "crc_error")
                    step.fault = PacketFault::crc_error;
                else if (words[4] == "malformed")
                    step.fault = PacketFault::malformed;
                else
                    return fail("fault must be crc_error or malformed");
            }
        } else if (op == "commit" || op == "dump") {
            if (words.size() != 1)
                return fail(op + " takes no arguments");
            step.kind = op == "commit" ? Step::Kind::commit : Step::Kind::dump;
        } else if (op == "build") {
            if (words.size() != 2 || !parse_number(words[1], 0, 15, number))
                return fail("build needs k, 0 to 15");
            step.kind = Step::Kind::build;
            step.shift = static_cast<int>(number);
        } else if (op == "pass") {
            if (words.size() != 13 && words.size() != 16)
                return fail("pass needs nine coefficients, three offsets and optionally three cap settings");
            step.kind = Step::Kind::pass;
            for (int i = 0; i < 9; i++) {
                if (!parse_number(words[1 + i], -131072, 131071, number))
                    return fail("rotation coefficients are 18-bit signed");
                step.transform.rotation[i] = static_cast<int32_t>(number);
            }
            for (int i = 0; i < 3; i++) {
                if (!parse_number(words[10 + i], -32768, 32767, number))
                    return fail("offsets are 16-bit signed");
                step.transform.translation[i] = static_cast<int32_t>(number);
            }
            if (words.size() == 16) {
                step.cap_given = true;
                if (!parse_number(words[13], 0, 7, number))
                    return fail("cap_min_rung is 0 to 7");
                step.cap_min_rung = static_cast<uint32_t>(number);
                if (!parse_number(words[14], 0, 0xFFFFFF, number))
                    return fail("pass_budget is 24 bits");
                step.pass_budget = static_cast<uint32_t>(number);
                if (!parse_number(words[15], 0, 0xFFFF, number))
                    return fail("census_scale is 16 bits");
                step.census_scale = static_cast<uint32_t>(number);
            }
        } else if (op == "write" || op == "read") {
            bool write = op == "write";
            if (words.size() != (write ? 3u : 2u))
                return fail(write ? "write needs address and value" : "read needs an address");
            if (!parse_number(words[1], 0, 0xFFFF, number))
                return fail("address is 16 bits");
            step.kind = write ? Step::Kind::write : Step::Kind::read;
            step.address = static_cast<uint32_t>(number);
            if (write) {
                if (!parse_number(words[2], 0, 0xFFFFFFFFll, number))
                    return fail("value is 32 bits");
                step.value = static_cast<uint32_t>(number);
                Device device;
                if (!device.write_register(step.address, step.value))
                    return fail("the model does not take writes to this address");
            } else {
                Device device;
                uint32_t value;
                if (!device.read_register(step.address, value))
                    return fail("the model does not predict reads of this address");
            }
        } else {
            return fail("unknown keyword " + op);
        }

        steps.push_back(step);
        if (step.kind == Step::Kind::packet)
            packet = &steps.back();
    }
    if (!close_packet())
        return fail("packet without points at the end of the file");
    return true;
}

void write_scenario_point(std::ostream& output, const RawPoint& point)
{
    char text[64];
    std::snprintf(text, sizeof text, "point %08x %08x %08x %u\n", point.x, point.y, point.z, point.intensity & 0xFF);
    output << text;
}

// registers the model can write and predict

bool Device::write_register(uint32_t address, uint32_t value)
{
    if (address >= 0x0010 && address <= 0x0018) {
        registers.transform.rotation[address - 0x0010] = sign_extend(value, 18);
        return true;
    }
    if (address >= 0x0019 && address <= 0x001B) {
        registers.transform.translation[address - 0x0019] = sign_extend(value, 16);
        return true;
    }
    switch (address) {
    case 0x0020:
        registers.cap_min_rung = value & 0x7;
        return true;
    case 0x0021:
        registers.pass_budget = value & 0xFFFFFF;
        return true;
    case 0x0022:
        registers.census_scale = value & 0xFFFF;
        return true;
    case 0x001C:
        registers.match_distance = value & 0xFFFF;
        registers.match_enable = (value >> 16) & 1;
        return true;
    case 0x0028:
        registers.raise_limit = value & 0xFFFFF;
        return true;
    case 0x0029:
        registers.cutoff_limit = value & 0xFFFFF;
        return true;
    case 0x002A:
        registers.census_limit = value & 0xFFFFF;
        return true;
    case 0x002B:
        registers.tail_raise_limit = value & 0x1FFFF;
        return true;
    case 0x002C:
        registers.tail_limit = value & 0x1FFFF;
        return true;
    case 0x002D:
        registers.tail_pace_limit = value & 0x1FFFF;
        return true;
    default:
        return false;
    }
}

bool Device::read_register(uint32_t address, uint32_t& value) const
{
    const Scan& search = writer.search;
    const Scan& fill = writer.fill;
    switch (address) {
    case 0x0000: value = 0x4B4E4E31; return true;
    case 0x0001: value = 0x00010005; return true;
    case 0x0005: value = jobs_refused; return true;
    case 0x0006: value = pass_sequence; return true;
    case 0x0007: value = last_job; return true;
    case 0x0020: value = registers.cap_min_rung; return true;
    case 0x0021: value = registers.pass_budget; return true;
    case 0x0022: value = registers.census_scale; return true;
    case 0x001C: value = registers.match_distance | (uint32_t(registers.match_enable) << 16); return true;
    case 0x0028: value = registers.raise_limit; return true;
    case 0x0029: value = registers.cutoff_limit; return true;
    case 0x002A: value = registers.census_limit; return true;
    case 0x002B: value = registers.tail_raise_limit; return true;
    case 0x002C: value = registers.tail_limit; return true;
    case 0x002D: value = registers.tail_pace_limit; return true;
    case 0x0060: value = match.matched; return true;
    case 0x0061: value = match.full; return true;
    case 0x0062: value = match.pairs; return true;
    case 0x0063: value = match.sequence; return true;
    case 0x0064: value = match.bound; return true;
    case 0x0023:
        value = keyframe.valid ? (uint32_t(keyframe.shift) | (1u << 4) | (keyframe_voxels << 16)) : 0;
        return true;
    case 0x0024: value = search.count(0) | (search.count(1) << 16); return true;
    case 0x0025: value = fill.count(0) | (fill.count(1) << 16); return true;
    default: break;
    }
    if (address >= 0x0065 && address <= 0x006F) {
        value = 0xDEADBEEF;
        return true;
    }
    for (int port = 0; port < 2; port++) {
        uint32_t base = port ? 0x0040 : 0x0030;
        const PortCounters& counters = writer.counters[port];
        if (address == base + 0x5) { value = counters.crc_errors; return true; }
        if (address == base + 0x7) { value = counters.malformed; return true; }
        if (address == base + 0x8) { value = counters.invalid_points; return true; }
        if (address == base + 0x9) { value = counters.excess_points; return true; }
    }
    return false;
}

// jobs in file order

bool Device::run(const std::vector<Step>& steps, PassHook* hook, std::vector<Section>& sections, std::string& error)
{
    for (const Step& step : steps) {
        Section section;
        switch (step.kind) {
        case Step::Kind::packet:
            writer.receive(step.port, step.points, step.fault);
            continue;

        case Step::Kind::write:
            write_register(step.address, step.value);
            continue;

        case Step::Kind::read: {
            uint32_t value = 0;
            if (!read_register(step.address, value)) {
                error = "line " + std::to_string(step.line) + ": unpredictable register";
                return false;
            }
            char title[32];
            std::snprintf(title, sizeof title, "read 0x%04x", step.address);
            section.title = title;
            section.words = read_record(step.address, value);
            break;
        }

        case Step::Kind::commit:
            writer.commit();
            section.title = "job " + std::to_string(jobs++) + " commit " + std::to_string(writer.search.count(0)) + " "
                          + std::to_string(writer.search.count(1));
            last_job = 1;
            break;

        case Step::Kind::build: {
            if (step.shift < min_voxel_shift || step.shift > max_voxel_shift) {
                jobs_refused++;
                section.title = "refused build " + std::to_string(step.shift);
                break;
            }
            BuildReport report = build_keyframe(writer.search, step.shift, keyframe);
            if (report.status == status_complete)
                keyframe_voxels = report.voxels;
            section.title = "job " + std::to_string(jobs++) + " build";
            section.words = build_record(report);
            last_job = 2 | (report.status << 4);
            break;
        }

        case Step::Kind::pass: {
            if (step.cap_given) {
                registers.cap_min_rung = step.cap_min_rung;
                registers.pass_budget = step.pass_budget;
                registers.census_scale = step.census_scale;
            }
            registers.transform = step.transform;
            PassParameters parameters;
            parameters.transform = registers.transform;
            parameters.cap_min_rung = registers.cap_min_rung;
            parameters.pass_budget = registers.pass_budget;
            parameters.census_scale = registers.census_scale;
            parameters.match_enable = registers.match_enable;
            parameters.match_distance = registers.match_distance;
            parameters.census_limit = registers.census_limit;
            parameters.raise_limit = registers.raise_limit;
            parameters.cutoff_limit = registers.cutoff_limit;
            parameters.tail_raise_limit = registers.tail_raise_limit;
            parameters.tail_limit = registers.tail_limit;
            parameters.tail_pace_limit = registers.tail_pace_limit;
            parameters.sequence = pass_sequence++;

            PassResult result = run_pass(writer.search, keyframe, parameters);
            PassCounts counts;
            if (hook)
                counts = hook->pass(writer.search, keyframe, parameters, result);
            if (result.status == status_complete) {
                if (counts.census_cut)
                    result = run_pass(writer.search, keyframe, parameters, &counts.census);
                apply_bound(keyframe, parameters, counts.raised_queries, counts.unsearched_queries, result);
                BoundCounts bound = count_bound(result);
                counts.raised = bound.raised;
                counts.unsearched = bound.unsearched;
                TailCounts tail = count_tail(result, counts);
                counts.tail_raised = tail.raised;
                counts.tail_unsearched = tail.unsearched;
                counts.stopped = tail.stopped;
            }
            section.title = "job " + std::to_string(jobs++) + " pass " + std::to_string(parameters.sequence);
            for (const QueryResult& query : result.results) {
                std::vector<uint32_t> record = result_record(query, keyframe.shift, parameters.sequence);
                section.words.insert(section.words.end(), record.begin(), record.end());
            }
            std::vector<uint32_t> end = pass_end_record(result, counts);
            section.words.insert(section.words.end(), end.begin(), end.end());
            match = {end[8], end[9], end[10], end[1], end[11]};
            last_job = 3 | (result.status << 4);
            break;
        }

        case Step::Kind::dump:
            section.title = "job " + std::to_string(jobs++) + " dump";
            section.words = dump_record(writer.search);
            last_job = 4 | ((writer.search.valid ? status_complete : status_no_scan) << 4);
            break;
        }
        sections.push_back(std::move(section));
    }
    return true;
}

void write_sections(std::ostream& output, const std::vector<Section>& sections)
{
    char text[16];
    for (const Section& section : sections) {
        output << section.title << '\n';
        for (uint32_t word : section.words) {
            std::snprintf(text, sizeof text, "%08x\n", word);
            output << text;
        }
    }
}

}
