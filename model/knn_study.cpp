#include "estimate.h"
#include "scenario.h"
#include "scene.h"

#include <algorithm>
#include <array>
#include <atomic>
#include <climits>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <map>
#include <mutex>
#include <sstream>
#include <thread>

using namespace knn;

namespace {

constexpr double fast_host = 1e13;
const uint32_t match_distances[] = {128, 256, 512};

// scenes whose work no rung bounds: a crowd the census never reads, or batches of one query
bool bound_only(const std::string& name)
{
    return name.rfind("census_", 0) == 0 || name == "voxel_spread";
}

// Bank group tables compared with the store's. Banks 3 apart share a group in 28 of the 32 pairs of the store's
// table and in 20 of the best table that keeps banks 1, 2, 4, 8 and 16 apart in different groups. Only a table
// that gives up those distances can part every bank from the one 3 beyond it, such as bank mod 4.
const std::vector<std::pair<std::string, uint64_t>> group_tables = {
    {"table_rules", 0xDB4DB2DB24B24D24ull},
    {"table_mod4", 0xE4E4E4E4E4E4E4E4ull},
};

struct Options {
    int shift = 8;
    uint32_t pass_budget = default_pass_budget;
    uint32_t census_scale = default_census_scale;
    std::string misses;
};

struct SceneInput {
    std::string name;
    Scan keyframe_scan;
    std::vector<Scan> query_scans;
    std::vector<Transform> transforms;
    std::map<size_t, Scan> full_scans;
};

// fills every port to 16,384 slots by repeating its own points from slot 0
Scan full_scan(const Scan& scan)
{
    Scan full = scan;
    for (int port = 0; port < 2; port++) {
        const std::vector<Slot>& own = scan.ports[port];
        if (own.empty())
            continue;
        for (size_t i = 0; full.ports[port].size() < static_cast<size_t>(port_slots); i++)
            full.ports[port].push_back(own[i % own.size()]);
    }
    return full;
}

bool load_scene(const std::string& path, SceneInput& scene, std::string& error)
{
    std::ifstream input(path);
    if (!input) {
        error = "cannot open " + path;
        return false;
    }
    std::vector<Step> steps;
    if (!parse_scenario(input, steps, error))
        return false;
    ScanWriter writer;
    bool built = false;
    for (const Step& step : steps) {
        switch (step.kind) {
        case Step::Kind::packet:
            writer.receive(step.port, step.points, step.fault);
            break;
        case Step::Kind::commit:
            writer.commit();
            break;
        case Step::Kind::build:
            scene.keyframe_scan = writer.search;
            built = true;
            break;
        case Step::Kind::pass:
            scene.query_scans.push_back(writer.search);
            scene.transforms.push_back(step.transform);
            break;
        default:
            break;
        }
    }
    if (!built || scene.transforms.empty()) {
        error = path + ": the scenario needs a build and a pass";
        return false;
    }
    return true;
}

// unrestricted brute force over every keyframe point
std::vector<NearestList> brute_force(const Scan& keyframe_scan, const PassResult& pass)
{
    std::vector<Point> points;
    std::vector<uint32_t> indices;
    for (uint32_t index : keyframe_scan.index_order()) {
        points.push_back(keyframe_scan.slot(index).point);
        indices.push_back(index);
    }
    std::vector<NearestList> truth(pass.results.size());
    for (size_t q = 0; q < pass.results.size(); q++) {
        if (pass.results[q].out_of_range)
            continue;
        const Point& query = pass.results[q].position;
        NearestList& list = truth[q];
        for (size_t i = 0; i < points.size(); i++) {
            uint32_t distance = squared_distance(query, points[i]);
            if (!list.full() || distance <= list.farthest())
                list.insert(distance, indices[i]);
        }
    }
    return truth;
}

struct Recall {
    uint64_t truth = 0;
    uint64_t found = 0;
    uint64_t outside = 0;
    uint64_t capped = 0;
    uint64_t dropped = 0;

    double percent() const { return truth ? 100.0 * double(found) / double(truth) : 100.0; }
    uint64_t misses() const { return truth - found; }
};

Recall measure_recall(const Scan& keyframe_scan, const Keyframe& keyframe, const BuildReport& build,
                      const PassResult& pass, const std::vector<NearestList>& truth, const std::string& misses_path)
{
    Recall recall;
    std::vector<char> placed(scan_slots, 0);
    for (uint32_t word = 0; word < build.placed; word++)
        placed[keyframe.reference_index[word]] = 1;
    std::ofstream misses;
    if (!misses_path.empty()) {
        misses.open(misses_path);
        misses << "# query rank reference distance_mm reason\n";
    }
    int shift = keyframe.shift;
    for (size_t q = 0; q < pass.results.size(); q++) {
        const QueryResult& result = pass.results[q];
        const NearestList& want = truth[q];
        for (int rank = 0; rank < want.count; rank++) {
            recall.truth++;
            uint32_t reference = want.entries[rank].index;
            bool found = false;
            for (int e = 0; e < result.nearest.count && !found; e++)
                found = result.nearest.entries[e].index == reference;
            if (found) {
                recall.found++;
                continue;
            }
            const Point& point = keyframe_scan.slot(reference).point;
            const char* reason;
            bool near = !result.out_of_range
                     && std::abs(axis_key(point.x, shift) - axis_key(result.position.x, shift)) <= 1
                     && std::abs(axis_key(point.y, shift) - axis_key(result.position.y, shift)) <= 1
                     && std::abs(axis_key(point.z, shift) - axis_key(result.position.z, shift)) <= 1;
            if (!placed[reference]) {
                reason = "dropped";
                recall.dropped++;
            } else if (!near) {
                reason = "outside";
                recall.outside++;
            } else {
                reason = "capped";
                recall.capped++;
            }
            if (misses.is_open())
                misses << result.query << ' ' << rank << ' ' << reference << ' '
                       << std::lround(std::sqrt(double(want.entries[rank].distance)) * 1000.0 / 256.0) << ' ' << reason
                       << '\n';
        }
    }
    return recall;
}

struct Run {
    int shift = 0;
    int pass = 0;
    std::string setting;
    uint32_t queries = 0;
    int rung = 0;
    CensusResult census;
    Recall recall;
    PassEstimate fast;
    PassEstimate host;
    bool has_host = false;
    uint32_t match_distance = 0;
    MatchCounts matches;
    Recall within;
    BoundCounts bound;
    TailCounts tail;

    // the estimate that decided the pass time bound
    const PassEstimate& decided() const { return has_host ? host : fast; }
    double stride3_share = 0.0;

    uint64_t census_time() const { return fast.search.start; }
};

struct SceneFigures {
    std::string name;
    uint32_t keyframe_points = 0;
    uint32_t query_points = 0;
    std::map<int, BuildReport> builds;
    std::map<int, uint32_t> largest_voxel;
    std::map<int, double> probes_per_lookup;
    std::vector<Run> runs;
    std::string error;
};

double milliseconds(uint64_t cycles)
{
    return double(cycles) / 75000.0;
}

// share of the words of every present bucket, before skipping, that a query reads at a stride of 3
double stride3_share(const Keyframe& keyframe, const PassResult& pass)
{
    uint64_t all = 0;
    uint64_t third = 0;
    int shift = keyframe.shift;
    for (const QueryResult& result : pass.results) {
        if (result.out_of_range)
            continue;
        int32_t kx = axis_key(result.position.x, shift);
        int32_t ky = axis_key(result.position.y, shift);
        int32_t kz = axis_key(result.position.z, shift);
        for (const auto& offset : neighbor_offsets) {
            Bucket bucket;
            if (!axis_key_in_range(kx + offset[0], shift) || !axis_key_in_range(ky + offset[1], shift)
                || !axis_key_in_range(kz + offset[2], shift)
                || !keyframe.bucket(kx + offset[0], ky + offset[1], kz + offset[2], bucket))
                continue;
            uint32_t words = streamed_words(bucket.count, pass.rung);
            all += words;
            if (bucket_stride(bucket.count, pass.rung) == 3)
                third += words;
        }
    }
    return all ? double(third) / double(all) : 0.0;
}

PassParameters parameters_for(const Options& options, const Transform& transform, uint32_t sequence)
{
    PassParameters parameters;
    parameters.transform = transform;
    parameters.pass_budget = options.pass_budget;
    parameters.census_scale = options.census_scale;
    parameters.sequence = sequence;
    return parameters;
}

Run evaluate(const SceneInput& input, const Keyframe& keyframe, const BuildReport& build, size_t pass_number,
             bool full, const PassParameters& parameters, const EstimatorConfig& config, double host_rate,
             const std::vector<NearestList>* truth, const std::string& setting, const std::string& misses_path)
{
    Run run;
    run.shift = keyframe.shift;
    run.pass = static_cast<int>(pass_number);
    run.setting = setting;
    const Scan& scan = full ? input.full_scans.at(pass_number) : input.query_scans[pass_number];
    run.queries = scan.size();
    PassResult result = run_pass(scan, keyframe, parameters);
    run.rung = result.rung;
    run.census = result.census;
    run.stride3_share = stride3_share(keyframe, result);
    EstimatorConfig fast = config;
    fast.host_rate = fast_host;
    fast.packer_words_per_cycle = 1 << 20;
    fast.fifo_words = 1 << 30;
    run.fast = estimate_pass(scan, keyframe, parameters, result, fast);
    if (host_rate > 0) {
        EstimatorConfig host = config;
        host.host_rate = host_rate;
        run.host = estimate_pass(scan, keyframe, parameters, result, host);
        run.has_host = true;
    }

    // the host-rate run decides which queries the pass time bound moves
    const PassEstimate& decided = run.decided();
    if (decided.census_cut) {
        result = run_pass(scan, keyframe, parameters, &decided.census_left);
        run.rung = result.rung;
    }
    apply_bound(keyframe, parameters, decided.raised, decided.unsearched, result);
    run.bound = count_bound(result);
    run.tail = count_tail(result, pass_counts(decided));
    run.matches = count_matches(result.results);
    run.match_distance = parameters.match_enable ? parameters.match_distance : 0;
    if (truth) {
        run.recall = measure_recall(input.keyframe_scan, keyframe, build, result, *truth, misses_path);
        if (parameters.match_enable) {
            std::vector<NearestList> near = *truth;
            uint64_t limit = uint64_t(parameters.match_distance) * parameters.match_distance;
            for (NearestList& list : near) {
                NearestList kept;
                for (int e = 0; e < list.count; e++)
                    if (list.entries[e].distance <= limit)
                        kept.insert(list.entries[e].distance, list.entries[e].index);
                list = kept;
            }
            run.within = measure_recall(input.keyframe_scan, keyframe, build, result, near, "");
        }
    }
    return run;
}

void study_scene(const std::string& path, const Options& options, SceneFigures& figures)
{
    SceneInput input;
    if (!load_scene(path, input, figures.error))
        return;
    figures.keyframe_points = input.keyframe_scan.size();
    figures.query_points = input.query_scans.back().size();
    size_t last = input.transforms.size() - 1;
    input.full_scans[0] = full_scan(input.query_scans[0]);
    input.full_scans[last] = full_scan(input.query_scans[last]);

    std::map<size_t, std::vector<NearestList>> truth;
    auto truth_for = [&](size_t pass) -> const std::vector<NearestList>* {
        auto found = truth.find(pass);
        if (found != truth.end())
            return &found->second;
        Keyframe any;
        build_keyframe(input.keyframe_scan, options.shift, any);
        PassParameters parameters = parameters_for(options, input.transforms[pass], 0);
        parameters.census_scale = 0;
        PassResult positions = run_pass(input.query_scans[pass], any, parameters);
        return &(truth[pass] = brute_force(input.keyframe_scan, positions));
    };

    auto misses_path = [&](int shift, size_t pass, const std::string& setting) {
        if (options.misses.empty())
            return std::string();
        return options.misses + "/" + figures.name + "_k" + std::to_string(shift) + "_pass" + std::to_string(pass)
             + "_" + setting + ".txt";
    };

    EstimatorConfig config;
    for (int shift = min_voxel_shift; shift <= max_voxel_shift; shift++) {
        Keyframe keyframe;
        BuildReport build = build_keyframe(input.keyframe_scan, shift, keyframe);
        figures.builds[shift] = build;
        uint32_t largest = 0;
        for (const DirectorySlot& slot : keyframe.directory)
            largest = std::max(largest, slot.count);
        figures.largest_voxel[shift] = largest;

        std::vector<size_t> passes = {0, last};
        if (shift == options.shift)
            for (size_t p = 1; p < last; p++)
                passes.push_back(p);
        for (size_t pass : passes) {
            PassParameters parameters = parameters_for(options, input.transforms[pass], static_cast<uint32_t>(pass));
            figures.runs.push_back(evaluate(input, keyframe, build, pass, false, parameters, config, 150e6,
                                            truth_for(pass), "default", misses_path(shift, pass, "default")));
        }

        // maximum correspondence distance on the street scenes
        if (shift == options.shift && figures.name.rfind("street_", 0) == 0)
            for (size_t pass : {size_t(0), last})
                for (uint32_t distance : match_distances) {
                    PassParameters parameters =
                        parameters_for(options, input.transforms[pass], static_cast<uint32_t>(pass));
                    parameters.match_enable = true;
                    parameters.match_distance = distance;
                    std::string setting = "limit" + std::to_string(distance);
                    figures.runs.push_back(evaluate(input, keyframe, build, pass, false, parameters, config, 0.0,
                                                    truth_for(pass), setting, misses_path(shift, pass, setting)));
                }

        // every port filled to 16,384 slots
        for (size_t pass : {size_t(0), last}) {
            PassParameters parameters = parameters_for(options, input.transforms[pass], static_cast<uint32_t>(pass));
            figures.runs.push_back(evaluate(input, keyframe, build, pass, true, parameters, config, 150e6, nullptr,
                                            "full", ""));
        }

        // probes per lookup on the aligned pass
        {
            uint64_t probes = 0;
            uint64_t lookups = 0;
            const Scan& scan = input.query_scans[last];
            for (uint32_t index : scan.index_order()) {
                Point q;
                if (!transform_point(input.transforms[last], scan.slot(index).point, q))
                    continue;
                for (const auto& offset : neighbor_offsets) {
                    int32_t kx = axis_key(q.x, shift) + offset[0];
                    int32_t ky = axis_key(q.y, shift) + offset[1];
                    int32_t kz = axis_key(q.z, shift) + offset[2];
                    if (!axis_key_in_range(kx, shift) || !axis_key_in_range(ky, shift) || !axis_key_in_range(kz, shift))
                        continue;
                    uint32_t count = 0;
                    keyframe.lookup(pack_key(kx, ky, kz), &count);
                    probes += count;
                    lookups++;
                }
            }
            figures.probes_per_lookup[shift] = lookups ? double(probes) / lookups : 0.0;
        }

        // Every rung forced on the first and the last pass, for the census calibration, without the switches of
        // the pass time bound and the tail bound, but paced. The scenes that no rung can bound are left out,
        // because they run for tens of millions of cycles.
        for (size_t pass : {size_t(0), last})
            for (int rung = 0; rung < cap_rungs && !bound_only(figures.name); rung++) {
                PassParameters parameters = parameters_for(options, input.transforms[pass], static_cast<uint32_t>(pass));
                parameters.raise_limit = UINT32_MAX;
                parameters.cutoff_limit = UINT32_MAX;
                parameters.tail_raise_limit = 0x1FFFF;
                parameters.tail_limit = 0x1FFFF;
                parameters.cap_min_rung = static_cast<uint32_t>(rung);
                parameters.census_scale = 0;
                figures.runs.push_back(evaluate(input, keyframe, build, pass, false, parameters, config, 150e6,
                                                truth_for(pass), "rung" + std::to_string(rung), ""));
            }

        if (shift != options.shift)
            continue;

        // host at 80 MB/s
        for (size_t pass : {size_t(0), last}) {
            PassParameters parameters = parameters_for(options, input.transforms[pass], static_cast<uint32_t>(pass));
            figures.runs.push_back(evaluate(input, keyframe, build, pass, false, parameters, config, 80e6,
                                            truth_for(pass), "host80", ""));
        }

        // the host's pause J at Q
        {
            EstimatorConfig paused = config;
            paused.host_pause = 512;
            PassParameters parameters = parameters_for(options, input.transforms[last], static_cast<uint32_t>(last));
            figures.runs.push_back(evaluate(input, keyframe, build, last, false, parameters, paused, 150e6, nullptr,
                                            "pause512", ""));
        }

        // other bank group tables
        for (const auto& table : group_tables) {
            EstimatorConfig other = config;
            other.group_table = table.second;
            PassParameters parameters = parameters_for(options, input.transforms[last], static_cast<uint32_t>(last));
            figures.runs.push_back(evaluate(input, keyframe, build, last, false, parameters, other, 150e6, nullptr,
                                            table.first, ""));
        }

        // lane counts and windows
        for (int streams : {5, 6}) {
            EstimatorConfig wide = config;
            wide.streams = streams;
            PassParameters parameters = parameters_for(options, input.transforms[last], static_cast<uint32_t>(last));
            figures.runs.push_back(evaluate(input, keyframe, build, last, false, parameters, wide, 150e6,
                                            truth_for(last), "lanes" + std::to_string(streams * 7), ""));
        }
        for (int window : {256, 512, 2048}) {
            EstimatorConfig other = config;
            other.window = window;
            PassParameters parameters = parameters_for(options, input.transforms[last], static_cast<uint32_t>(last));
            figures.runs.push_back(evaluate(input, keyframe, build, last, false, parameters, other, 0.0,
                                            truth_for(last), "window" + std::to_string(window), ""));
        }
    }
}

std::string command_output(const char* command)
{
    std::string text;
    FILE* pipe = popen(command, "r");
    if (!pipe)
        return text;
    char buffer[256];
    while (std::fgets(buffer, sizeof buffer, pipe))
        text += buffer;
    if (pclose(pipe) != 0)
        return std::string();
    while (!text.empty() && (text.back() == '\n' || text.back() == ' '))
        text.pop_back();
    return text;
}

std::string source_state()
{
    std::string commit = command_output("git rev-parse --short HEAD 2>/dev/null");
    // the run records and figures that make full writes under runs/ are outputs, not sources
    std::string changes = command_output("git status --porcelain --untracked-files=no -- ':(top)' ':(exclude,top)runs' 2>/dev/null");
    if (commit.empty())
        return "a tree without a commit";
    return "commit " + commit + (changes.empty() ? "" : " with uncommitted changes");
}

const Run* find_run(const SceneFigures& figures, int shift, int pass, const std::string& setting)
{
    for (const Run& run : figures.runs)
        if (run.shift == shift && run.pass == pass && run.setting == setting)
            return &run;
    return nullptr;
}

std::string with_commas(uint64_t value)
{
    std::string digits = std::to_string(value);
    for (int i = static_cast<int>(digits.size()) - 3; i > 0; i -= 3)
        digits.insert(static_cast<size_t>(i), ",");
    return digits;
}

bool street(const SceneFigures& scene)
{
    return scene.name.rfind("street_", 0) == 0;
}

// why a CENSUS_SCALE is not good, empty when it is
std::string scale_fault(const std::vector<SceneFigures>& scenes, const Options& options, int last, uint32_t scale)
{
    for (const SceneFigures& scene : scenes)
        for (int k = min_voxel_shift; k <= max_voxel_shift; k++)
            for (int p = 0; p <= last; p++) {
                if (bound_only(scene.name))
                    continue;
                const Run* run = find_run(scene, k, p, "default");
                if (!run)
                    continue;
                PassParameters parameters;
                parameters.pass_budget = options.pass_budget;
                CensusResult census = run->census;
                for (int r = 0; r < cap_rungs; r++)
                    census.predicted[r] = (census.sums[r] * scale) >> 12;
                int rung = choose_rung(census, parameters);
                if (k == options.shift && street(scene) && rung != 0)
                    return scene.name + " pass " + std::to_string(p) + " capped to rung " + std::to_string(rung);
                if (p != 0 && p != last)
                    continue;
                const Run* forced = find_run(scene, k, p, "rung" + std::to_string(rung));
                if (!forced)
                    return scene.name + " has no run at rung " + std::to_string(rung);
                if (forced->host.last_word_out > 750000)
                    return scene.name + " at k = " + std::to_string(k) + ", pass " + std::to_string(p) + ", rung "
                         + std::to_string(rung) + " takes " + with_commas(forced->host.last_word_out) + " cycles";
            }
    return std::string();
}

void write_figures(std::ostream& out, const std::vector<SceneFigures>& scenes, const Options& options)
{
    char line[512];
    int k0 = options.shift;
    int last = 0;
    for (const Run& run : scenes.front().runs)
        last = std::max(last, run.pass);

    out << "# Study figures\n\n";
    out << "Generated by `make study` in model/ (knn_study), default k = " << k0 << ", PASS_BUDGET = "
        << options.pass_budget << ", CENSUS_SCALE = " << options.census_scale << ", made from " << source_state()
        << ". Cycles are search clock cycles at 75 MHz. Do not edit by hand.\n\n";

    out << "## Summary at the default settings\n\n";
    out << "Recall is the lowest over the passes of the scene. Pass cycles are the larger of the first and the last "
           "pass at 150 MB/s, with the scene's own queries and with every port filled to 16,384 slots by repeating "
           "its points, against 750,000 (10 ms) and the 600,000 that leave 20 % free.\n\n";
    out << "| Scene | Rung, first and last pass | Lowest recall | Recall target | Queries | Pass cycles | Free | 20 % free | Full scan pass cycles | Free | 20 % free | Slowest pass at any k |\n";
    out << "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |\n";
    for (const SceneFigures& scene : scenes) {
        const Run* first = find_run(scene, k0, 0, "default");
        const Run* final_run = find_run(scene, k0, last, "default");
        const Run* full_first = find_run(scene, k0, 0, "full");
        const Run* full_last = find_run(scene, k0, last, "full");
        if (!first || !final_run || !full_first || !full_last)
            continue;
        double lowest = 100.0;
        for (int p = 0; p <= last; p++)
            if (const Run* run = find_run(scene, k0, p, "default"))
                lowest = std::min(lowest, run->recall.percent());
        uint64_t cycles = std::max(first->host.last_word_out, final_run->host.last_word_out);
        uint64_t full = std::max(full_first->host.last_word_out, full_last->host.last_word_out);
        const Run* slowest = nullptr;
        for (const Run& run : scene.runs)
            if ((run.setting == "default" || run.setting == "full") && run.has_host
                && (!slowest || run.host.last_word_out > slowest->host.last_word_out))
                slowest = &run;
        std::snprintf(line, sizeof line,
                      "| %s | %d, %d | %.2f %% | %s | %u | %llu | %.1f %% | %s | %llu | %.1f %% | %s | %llu at k = %d, %u queries |\n",
                      scene.name.c_str(), first->rung, final_run->rung, lowest,
                      street(scene) ? (lowest >= 95.0 ? "met" : "missed") : "none", final_run->queries,
                      (unsigned long long)cycles, 100.0 - 100.0 * double(cycles) / 750000.0,
                      cycles <= 600000 ? "yes" : "no", (unsigned long long)full,
                      100.0 - 100.0 * double(full) / 750000.0, full <= 600000 ? "yes" : "no",
                      (unsigned long long)slowest->host.last_word_out, slowest->shift, slowest->queries);
        out << line;
    }

    out << "\n## Pass time at 150 MB/s\n\n";
    out << "The last pass at the default k, split into the census time (job start to the first query read), the "
           "drain of every result and end-of-pass word at 150 MB/s (two cycles a word), and the rest: the first "
           "query read to the first word leaving, and any cycle in which the result FIFO runs empty.\n\n";
    out << "| Scene | Queries | Census | Drain | Rest | Pass cycles | Free |\n";
    out << "| --- | --- | --- | --- | --- | --- | --- |\n";
    for (const SceneFigures& scene : scenes)
        for (const char* setting : {"default", "full"}) {
            const Run* run = find_run(scene, k0, last, setting);
            if (!run)
                continue;
            uint64_t census = run->census_time();
            uint64_t drain = 2 * run->host.result_words;
            uint64_t total = run->host.last_word_out;
            std::snprintf(line, sizeof line, "| %s | %u | %llu | %llu | %lld | %llu | %.2f %% |\n", scene.name.c_str(),
                          run->queries, (unsigned long long)census, (unsigned long long)drain,
                          (long long)total - (long long)census - (long long)drain, (unsigned long long)total,
                          100.0 - 100.0 * double(total) / 750000.0);
            out << line;
        }

    out << "\n## Census time\n\n";
    out << "Census time runs from the job start to the first query read of the pass and covers the sampled reads, "
           "the sampled batches and the rung choice. Each cell gives the largest over the first and the last pass, "
           "with the scene's own queries and with every port filled to 16,384 slots, and the largest census words "
           "streamed.\n\n";
    out << "| Scene | k = 7 | k = 8 | k = 9 | k = 10 |\n";
    out << "| --- | --- | --- | --- | --- |\n";
    const Run* largest_census = nullptr;
    const SceneFigures* largest_scene = nullptr;
    for (const SceneFigures& scene : scenes) {
        out << "| " << scene.name;
        for (int k = min_voxel_shift; k <= max_voxel_shift; k++) {
            uint64_t census = 0;
            uint64_t words = 0;
            for (const Run& run : scene.runs) {
                if (run.shift != k)
                    continue;
                census = std::max(census, run.census_time());
                words = std::max(words, run.fast.census.words);
                if (!bound_only(scene.name)
                    && (!largest_census || run.census_time() > largest_census->census_time())) {
                    largest_census = &run;
                    largest_scene = &scene;
                }
            }
            std::snprintf(line, sizeof line, " | %llu, %llu words", (unsigned long long)census,
                          (unsigned long long)words);
            out << line;
        }
        out << " |\n";
    }
    if (largest_census) {
        uint64_t census = largest_census->census_time();
        uint64_t budget = census < 600000 ? (600000 - census) / 1000 * 1000 : 0;
        out << "\nLargest census time, leaving out the census_ scenes and voxel_spread, whose census CENSUS_LIMIT "
               "bounds: "
            << with_commas(census) << " cycles (" << largest_scene->name << ", k = " << largest_census->shift
            << ", pass " << largest_census->pass << ", " << largest_census->queries
            << " queries). 600,000 less this, rounded down to a thousand: " << with_commas(budget) << ".\n";
    }

    out << "\n## Rung and pass cycles at every k\n\n";
    out << "Each cell gives the rung and the cycles at 150 MB/s of the first and the last pass with the default "
           "registers, then the recall of the last pass.\n\n";
    out << "| Scene | k = 7 | k = 8 | k = 9 | k = 10 |\n";
    out << "| --- | --- | --- | --- | --- |\n";
    for (const SceneFigures& scene : scenes) {
        out << "| " << scene.name;
        for (int k = min_voxel_shift; k <= max_voxel_shift; k++) {
            const Run* first = find_run(scene, k, 0, "default");
            const Run* final_run = find_run(scene, k, last, "default");
            if (!first || !final_run) {
                out << " | ";
                continue;
            }
            std::snprintf(line, sizeof line, " | %d %llu%s, %d %llu%s, %.1f %%", first->rung,
                          (unsigned long long)first->host.last_word_out,
                          first->host.last_word_out > 750000 ? " (over)" : "", final_run->rung,
                          (unsigned long long)final_run->host.last_word_out,
                          final_run->host.last_word_out > 750000 ? " (over)" : "", final_run->recall.percent());
            out << line;
        }
        out << " |\n";
    }

    out << "\n## CENSUS_SCALE range\n\n";
    out << "For every scale from 10 to 65,530 in steps of 10, the rung of every pass follows from its census sums "
           "and PASS_BUDGET = "
        << with_commas(options.pass_budget)
        << ", and the pass cycles of the first and the last pass at every k from the run with that rung forced. A "
           "scale is good when each of those passes is within 750,000 cycles at 150 MB/s and every pass of every "
           "street scene stays at rung 0 at the default k. The forced runs leave the switches of the pass time bound "
           "and the tail bound off. The census_ "
           "scenes and voxel_spread are left out, because no scale can bound them: the census never reads the crowd "
           "of the first, and rung 7 thins nothing in the second.\n\n";
    {
        std::string ranges;
        uint32_t begin = 0;
        uint32_t previous = 0;
        std::string below;
        std::string above;
        for (uint32_t scale = 10; scale <= 65530; scale += 10) {
            std::string fault = scale_fault(scenes, options, last, scale);
            if (fault.empty()) {
                if (!begin)
                    begin = scale;
                previous = scale;
                continue;
            }
            if (ranges.empty() && !begin)
                below = std::to_string(scale) + ": " + fault;
            if (begin) {
                ranges += (ranges.empty() ? "" : ", ") + std::to_string(begin) + " to " + std::to_string(previous);
                begin = 0;
                if (above.empty())
                    above = std::to_string(scale) + ": " + fault;
            }
        }
        if (begin)
            ranges += (ranges.empty() ? "" : ", ") + std::to_string(begin) + " to " + std::to_string(previous);
        uint32_t low = options.census_scale * 4 / 5;
        uint32_t high = options.census_scale * 5 / 4;
        auto verdict = [&](uint32_t scale) {
            std::string fault = scale_fault(scenes, options, last, scale);
            return fault.empty() ? std::string("good") : "not good (" + fault + ")";
        };
        out << "Good scales: " << (ranges.empty() ? "none" : ranges) << ". The default " << options.census_scale
            << " is " << verdict(options.census_scale) << ", " << low << " is " << verdict(low) << " and " << high
            << " is " << verdict(high) << ".\n\n";
        out << "Last scale below the first good range, " << (below.empty() ? "none" : below)
            << ". First scale above it, " << (above.empty() ? "none" : above) << ".\n";
    }

    out << "\n## Keyframes\n\n";
    out << "| Scene | Points | k | Voxels | Largest voxel | Dropped, 4,096 voxels | Dropped, probe limit | Longest displacement | Build probes | Probes per lookup |\n";
    out << "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |\n";
    for (const SceneFigures& scene : scenes)
        for (const auto& entry : scene.builds) {
            const BuildReport& b = entry.second;
            auto ppl = scene.probes_per_lookup.find(entry.first);
            std::string probes = ppl == scene.probes_per_lookup.end() ? "" : std::to_string(ppl->second).substr(0, 4);
            std::snprintf(line, sizeof line, "| %s | %u | %d | %u | %u | %u | %u | %u | %u | %s |\n", scene.name.c_str(),
                          scene.keyframe_points, entry.first, b.voxels, scene.largest_voxel.at(entry.first),
                          b.dropped_full, b.dropped_probe, b.longest_displacement, b.probes, probes.c_str());
            out << line;
        }

    out << "\n## Recall and pass time against k\n\n";
    out << "Recall is against brute force over every keyframe point, for the first pass (largest pose error) and the "
           "last pass (aligned). Search-limited cycles assume an infinitely fast host. Pass cycles include the census "
           "and end when the last word of the end-of-pass record leaves toward the host at 150 MB/s.\n\n";
    out << "| Scene | k | Recall first | Recall last | Misses last | Rung last | Census | Search-limited last | Pass at 150 MB/s, last | ms |\n";
    out << "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |\n";
    for (const SceneFigures& scene : scenes)
        for (int k = min_voxel_shift; k <= max_voxel_shift; k++) {
            const Run* first = find_run(scene, k, 0, "default");
            const Run* final_run = find_run(scene, k, last, "default");
            if (!first || !final_run)
                continue;
            std::snprintf(line, sizeof line, "| %s | %d | %.2f %% | %.2f %% | %llu | %d | %llu | %llu | %llu | %.2f |\n",
                          scene.name.c_str(), k, first->recall.percent(), final_run->recall.percent(),
                          (unsigned long long)final_run->recall.misses(), final_run->rung,
                          (unsigned long long)final_run->census_time(),
                          (unsigned long long)final_run->fast.last_word_out,
                          (unsigned long long)final_run->host.last_word_out,
                          milliseconds(final_run->host.last_word_out));
            out << line;
        }

    out << "\n## Every pass at the default k\n\n";
    out << "| Scene | Pass | Recall | Misses | Outside the 27 voxels | Not streamed under the cap | Dropped by the build | Rung | Search-limited cycles |\n";
    out << "| --- | --- | --- | --- | --- | --- | --- | --- | --- |\n";
    for (const SceneFigures& scene : scenes)
        for (int p = 0; p <= last; p++) {
            const Run* run = find_run(scene, k0, p, "default");
            if (!run)
                continue;
            std::snprintf(line, sizeof line, "| %s | %d | %.2f %% | %llu | %llu | %llu | %llu | %d | %llu |\n",
                          scene.name.c_str(), p, run->recall.percent(), (unsigned long long)run->recall.misses(),
                          (unsigned long long)run->recall.outside, (unsigned long long)run->recall.capped,
                          (unsigned long long)run->recall.dropped, run->rung,
                          (unsigned long long)run->fast.last_word_out);
            out << line;
        }

    out << "\n## Pass detail at the default k, last pass\n\n";
    out << "| Scene | Census cycles | Census words | Batches | Queries per batch | Probes | Headers | Buckets skipped | Words streamed | Bank stalls | Shadow stalls | Search-limited | 150 MB/s | 80 MB/s | FIFO full cycles at 150 | Tail at 150 MB/s, us | Tail at 80 MB/s, us |\n";
    out << "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |\n";
    for (const SceneFigures& scene : scenes) {
        const Run* run = find_run(scene, k0, last, "default");
        const Run* slow = find_run(scene, k0, last, "host80");
        if (!run || !slow)
            continue;
        const PassEstimate& f = run->fast;
        std::snprintf(line, sizeof line,
                      "| %s | %llu | %llu | %llu | %.2f | %llu | %llu | %llu | %llu | %llu | %llu | %llu | %llu | %llu | %llu | %.0f | %.0f |\n",
                      scene.name.c_str(), (unsigned long long)run->census_time(), (unsigned long long)f.census.words,
                      (unsigned long long)f.search.batches, f.mean_batch(), (unsigned long long)f.search.probes,
                      (unsigned long long)f.search.headers, (unsigned long long)f.search.buckets_skipped,
                      (unsigned long long)f.search.words, (unsigned long long)f.search.bank_stalls,
                      (unsigned long long)f.search.shadow_stalls, (unsigned long long)f.last_word_out,
                      (unsigned long long)run->host.last_word_out, (unsigned long long)slow->host.last_word_out,
                      (unsigned long long)run->host.fifo_full_cycles,
                      double(run->host.tail()) / 75.0, double(slow->host.tail()) / 75.0);
        out << line;
    }

    out << "\n## Lane count and scheduler window, default k, last pass\n\n";
    out << "| Scene | 28 lanes, search-limited | 35 lanes, 150 MB/s | 42 lanes, 150 MB/s | 28 lanes at 150 MB/s | 35 lanes, search-limited | 42 lanes, search-limited | Window 256 | Window 512 | Window 1,024 | Window 2,048 |\n";
    out << "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |\n";
    for (const SceneFigures& scene : scenes) {
        const Run* base = find_run(scene, k0, last, "default");
        const Run* l35 = find_run(scene, k0, last, "lanes35");
        const Run* l42 = find_run(scene, k0, last, "lanes42");
        const Run* w256 = find_run(scene, k0, last, "window256");
        const Run* w512 = find_run(scene, k0, last, "window512");
        const Run* w2048 = find_run(scene, k0, last, "window2048");
        if (!base || !l35 || !l42 || !w256 || !w512 || !w2048)
            continue;
        std::snprintf(line, sizeof line, "| %s | %llu | %llu | %llu | %llu | %llu | %llu | %llu | %llu | %llu | %llu |\n",
                      scene.name.c_str(), (unsigned long long)base->fast.last_word_out,
                      (unsigned long long)l35->host.last_word_out, (unsigned long long)l42->host.last_word_out,
                      (unsigned long long)base->host.last_word_out, (unsigned long long)l35->fast.last_word_out,
                      (unsigned long long)l42->fast.last_word_out, (unsigned long long)w256->fast.last_word_out,
                      (unsigned long long)w512->fast.last_word_out, (unsigned long long)base->fast.last_word_out,
                      (unsigned long long)w2048->fast.last_word_out);
        out << line;
    }

    out << "\n## Census prediction against the estimate with each rung forced, default k, last pass\n\n";
    out << "Each cell gives S(r), the prediction P(r) at the default CENSUS_SCALE, the search-limited cycles after "
           "the census, the pass cycles at 150 MB/s and the recall. A prediction below the search-limited cycles "
           "after the census is marked with an asterisk.\n\n";
    out << "| Scene | Rung 0 | Rung 1 | Rung 2 | Rung 3 | Rung 4 | Rung 5 | Rung 6 | Rung 7 |\n";
    out << "| --- | --- | --- | --- | --- | --- | --- | --- | --- |\n";
    for (const SceneFigures& scene : scenes) {
        out << "| " << scene.name;
        for (int r = 0; r < cap_rungs; r++) {
            const Run* run = find_run(scene, k0, last, "rung" + std::to_string(r));
            if (!run) {
                out << " | ";
                continue;
            }
            uint64_t predicted = (run->census.sums[r] * options.census_scale) >> 12;
            uint64_t search = run->fast.last_word_out - run->census_time();
            std::snprintf(line, sizeof line, " | %llu, %llu%s, %llu, %llu, %.1f %%",
                          (unsigned long long)run->census.sums[r], (unsigned long long)predicted,
                          predicted < search ? "*" : "", (unsigned long long)search,
                          (unsigned long long)run->host.last_word_out, run->recall.percent());
            out << line;
        }
        out << " |\n";
    }

    out << "\n## Maximum correspondence distance\n\n";
    out << "The six street scenes at the default k, first and last pass, with MATCH_LIMIT off and with R = 128, 256 "
           "and 512 LSBs (0.5 m, 1 m and 2 m). Words are the reference words streamed by the census and the search. "
           "Recall is against unrestricted brute force, and recall within R against brute force over the points no "
           "farther than R. Matched, full and pairs are the match counters of end-of-pass words 8 to 10.\n\n";
    out << "| Scene | Pass | R | Words streamed | Against the limit off | Recall | Recall within R | Misses within R | "
           "Matched | Full | Pairs |\n";
    out << "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |\n";
    for (const SceneFigures& scene : scenes)
        for (int p : {0, last}) {
            const Run* open = find_run(scene, k0, p, "default");
            if (!street(scene) || !open)
                continue;
            uint64_t open_words = open->fast.census.words + open->fast.search.words;
            for (uint32_t distance : {0u, 128u, 256u, 512u}) {
                const Run* run = distance ? find_run(scene, k0, p, "limit" + std::to_string(distance)) : open;
                if (!run)
                    continue;
                uint64_t words = run->fast.census.words + run->fast.search.words;
                char within[32] = "";
                if (distance)
                    std::snprintf(within, sizeof within, "%.2f %%", run->within.percent());
                std::string missed = distance ? with_commas(run->within.misses()) : "";
                std::snprintf(line, sizeof line, "| %s | %d | %s | %s | %.1f %% | %.2f %% | %s | %s | %s | %s | %s |\n",
                              scene.name.c_str(), p, distance ? std::to_string(distance).c_str() : "off",
                              with_commas(words).c_str(), 100.0 * double(words) / double(open_words),
                              run->recall.percent(), within, missed.c_str(),
                              with_commas(run->matches.matched).c_str(), with_commas(run->matches.full).c_str(),
                              with_commas(run->matches.pairs).c_str());
                out << line;
            }
        }

    out << "\n## Pass time bound\n\n";
    out << "Every pass at the default k with RAISE_LIMIT = " << with_commas(default_raise_limit)
        << ", CUTOFF_LIMIT = " << with_commas(default_cutoff_limit) << " and CENSUS_LIMIT = "
        << with_commas(default_census_limit)
        << ". The first table has the host at 150 MB/s, on the scene's own queries (eight passes) and on the full "
           "scan (first and last pass), and the second the host at 80 MB/s on the first and the last pass of the "
           "scene's own queries. M is the monitor T' + 18 (N - P), highest over the pass phase, where T' leaves out "
           "the cycles in which the packer waits for result FIFO room while the virtual drain is empty. The raise "
           "and cutoff cycles are the earliest over the passes, and raised and unsearched records the most in one "
           "pass. Which queries are raised or unsearched depends on timing, so these counts are the estimator's and "
           "not a prediction of the RTL's.\n\n";
    auto selected = [k0](const Run& run, const std::vector<std::string>& settings) {
        return run.shift == k0 && run.has_host
            && std::find(settings.begin(), settings.end(), run.setting) != settings.end();
    };
    auto bound_table = [&](const std::vector<std::string>& settings) {
        out << "| Scene | Census rung | Census cut | Passes raised | Passes cut off | Earliest raise | Earliest cutoff | "
               "Raised, most | Unsearched, most | Highest M | Cycles left out of T', most | Slowest pass | Free | "
               "Lowest recall |\n";
        out << "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |\n";
        for (const SceneFigures& scene : scenes) {
            int passes = 0;
            int raised_passes = 0;
            int cut_passes = 0;
            int census_cut = 0;
            uint64_t raise = 0;
            uint64_t cutoff = 0;
            uint32_t raised = 0;
            uint32_t unsearched = 0;
            uint64_t monitor = 0;
            uint64_t left_out = 0;
            uint64_t slowest = 0;
            double recall = 100.0;
            bool measured = false;
            std::string rungs;
            for (const Run& run : scene.runs) {
                if (!selected(run, settings))
                    continue;
                const PassEstimate& e = run.host;
                passes++;
                raised_passes += e.raise_cycle > 0;
                cut_passes += e.cutoff_cycle > 0;
                census_cut += e.census_cut;
                if (e.raise_cycle && (!raise || e.raise_cycle < raise))
                    raise = e.raise_cycle;
                if (e.cutoff_cycle && (!cutoff || e.cutoff_cycle < cutoff))
                    cutoff = e.cutoff_cycle;
                raised = std::max(raised, run.bound.raised);
                unsearched = std::max(unsearched, run.bound.unsearched);
                monitor = std::max(monitor, e.monitor_peak);
                left_out = std::max(left_out, e.monitor_left_out);
                slowest = std::max(slowest, e.last_word_out);
                if (run.recall.truth) {
                    recall = std::min(recall, run.recall.percent());
                    measured = true;
                }
                std::string rung = std::to_string(run.rung);
                if (rungs.find(rung) == std::string::npos)
                    rungs += (rungs.empty() ? "" : ", ") + rung;
            }
            if (!passes)
                continue;
            char recall_text[16] = "";
            if (measured)
                std::snprintf(recall_text, sizeof recall_text, "%.2f %%", recall);
            std::snprintf(line, sizeof line,
                          "| %s | %s | %d of %d | %d of %d | %d of %d | %s | %s | %s | %s | %s | %s | %s | %.1f %% | %s |\n",
                          scene.name.c_str(), rungs.c_str(), census_cut, passes, raised_passes, passes, cut_passes,
                          passes, raise ? with_commas(raise).c_str() : "none",
                          cutoff ? with_commas(cutoff).c_str() : "none", with_commas(raised).c_str(),
                          with_commas(unsearched).c_str(), with_commas(monitor).c_str(),
                          with_commas(left_out).c_str(), with_commas(slowest).c_str(),
                          100.0 - 100.0 * double(slowest) / 750000.0, recall_text);
            out << line;
        }
    };
    bound_table({"default", "full"});
    out << "\nWith the host at 80 MB/s:\n\n";
    bound_table({"host80"});

    out << "\nThe last pass in detail, with its own queries at 150 MB/s and at 80 MB/s and with the full scan at "
           "150 MB/s. The end record is the cycle of end-of-pass word 5, and the last word the cycle in which the "
           "record's last word leaves toward the host.\n\n";
    out << "| Scene | Run | Queries | Census cycles | Samples | M at the search start | Highest M | Raise | Cutoff | "
           "Raised | Unsearched | End record | Last word | Free |\n";
    out << "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |\n";
    for (const SceneFigures& scene : scenes)
        for (const char* setting : {"default", "host80", "full"}) {
            const Run* run = find_run(scene, k0, last, setting);
            if (!run || !run->has_host)
                continue;
            const PassEstimate& e = run->host;
            std::string samples = with_commas(e.census_taken) + (e.census_cut ? " (cut)" : "");
            std::snprintf(line, sizeof line,
                          "| %s | %s | %u | %s | %s | %s | %s | %s | %s | %s | %s | %s | %s | %.1f %% |\n",
                          scene.name.c_str(),
                          std::string(setting) == "default" ? "150 MB/s" : std::string(setting) == "host80" ? "80 MB/s"
                                                                                                        : "full scan",
                          run->queries, with_commas(e.census.end).c_str(), samples.c_str(),
                          with_commas(e.monitor_start).c_str(), with_commas(e.monitor_peak).c_str(),
                          e.raise_cycle ? with_commas(e.raise_cycle).c_str() : "none",
                          e.cutoff_cycle ? with_commas(e.cutoff_cycle).c_str() : "none",
                          with_commas(run->bound.raised).c_str(), with_commas(run->bound.unsearched).c_str(),
                          with_commas(e.end_record_written).c_str(), with_commas(e.last_word_out).c_str(),
                          100.0 - 100.0 * double(e.last_word_out) / 750000.0);
            out << line;
        }

    out << "\n## Tail bound\n\n";
    out << "Every pass at the default k with TAIL_RAISE_LIMIT = " << with_commas(default_tail_raise_limit)
        << ", TAIL_LIMIT = " << with_commas(default_tail_limit) << " and TAIL_PACE_LIMIT = "
        << with_commas(default_tail_pace_limit)
        << ". Q is the cycle in which the paced last read takes the pass's last query, and the tail runs from Q to "
           "the cycle in which the last word of the end-of-pass record leaves toward the host, against the bound of "
           "75,000 cycles (1 ms). G is the tail monitor U + 18 (V_t + N - P). The first table has the host "
           "at 150 MB/s on the scene's own queries (eight passes) and on the full scan (first and last pass), the "
           "second the host at 80 MB/s on the first and the last pass, and the third the last pass at 150 MB/s with "
           "a pause of 512 cycles at Q in which the host reads nothing. The passes with a switch are counted, and "
           "the batches stopped and the records moved by each switch or by the stop are the most in one pass. They "
           "depend on timing, so they are the estimator's and not a prediction of the RTL's.\n\n";
    auto tail_table = [&](const std::vector<std::string>& settings) {
        out << "| Scene | Longest tail | ms | Its Q | Highest G at Q | Highest G | tail_raise | tail_cutoff | "
               "Batches stopped | Raised by pass_raise | Raised by tail_raise | Unsearched by pass_cutoff | "
               "Unsearched by tail_cutoff | Unsearched, stopped | Tail bound | Pass bound |\n";
        out << "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |\n";
        for (const SceneFigures& scene : scenes) {
            int passes = 0;
            int tail_raised = 0;
            int tail_cut = 0;
            int tail_met = 0;
            int pass_met = 0;
            const Run* longest = nullptr;
            uint64_t start = 0;
            uint64_t peak = 0;
            uint64_t stops = 0;
            std::array<uint32_t, 5> moved = {};
            for (const Run& run : scene.runs) {
                if (!selected(run, settings))
                    continue;
                const PassEstimate& e = run.host;
                passes++;
                tail_raised += e.tail_raise_cycle > 0;
                tail_cut += e.tail_cutoff_cycle > 0;
                tail_met += e.tail_bound_met();
                pass_met += e.pass_bound_met();
                if (!longest || e.tail() > longest->host.tail())
                    longest = &run;
                start = std::max(start, e.tail_monitor_start);
                peak = std::max(peak, e.tail_monitor_peak);
                stops = std::max(stops, e.batches_stopped);
                std::array<uint32_t, 5> counts = {run.bound.raised - run.tail.raised, run.tail.raised,
                                                  run.bound.unsearched - run.tail.unsearched - run.tail.stopped,
                                                  run.tail.unsearched, run.tail.stopped};
                for (size_t i = 0; i < moved.size(); i++)
                    moved[i] = std::max(moved[i], counts[i]);
            }
            if (!passes)
                continue;
            std::snprintf(line, sizeof line,
                          "| %s | %s | %.3f | %s | %s | %s | %d of %d | %d of %d | %s | %s | %s | %s | %s | %s | "
                          "met in %d of %d | met in %d of %d |\n",
                          scene.name.c_str(), with_commas(longest->host.tail()).c_str(),
                          milliseconds(longest->host.tail()), with_commas(longest->host.last_query_read).c_str(),
                          with_commas(start).c_str(), with_commas(peak).c_str(), tail_raised, passes, tail_cut, passes,
                          with_commas(stops).c_str(), with_commas(moved[0]).c_str(), with_commas(moved[1]).c_str(),
                          with_commas(moved[2]).c_str(), with_commas(moved[3]).c_str(), with_commas(moved[4]).c_str(),
                          tail_met, passes, pass_met, passes);
            out << line;
        }
    };
    tail_table({"default", "full"});
    out << "\nWith the host at 80 MB/s:\n\n";
    tail_table({"host80"});
    out << "\nThe last pass at 150 MB/s with the host's pause of 512 cycles at Q:\n\n";
    tail_table({"pause512"});

    out << "\n## Bank group tables\n\n";
    out << "The last pass at the default k with the store's bank group table, with the best table that keeps banks "
           "1, 2, 4, 8 and 16 apart in different groups (0xDB4DB2DB24B24D24, banks 3 apart share a group in 20 of "
           "32 pairs against 28) and with bank mod 4 (0xE4E4E4E4E4E4E4E4, which parts banks 3 apart and puts banks "
           "4, 8 and 16 apart in one group). The stride 3 share is the share of the words of every present bucket, "
           "before skipping, that the pass reads at a stride of 3. Each cell gives the search-limited cycles and "
           "the pass cycles at 150 MB/s.\n\n";
    out << "| Scene | Rung | Stride 3 share | Store table | Rules kept | Bank mod 4 | Bank stalls, store table | "
           "Bank stalls, bank mod 4 |\n";
    out << "| --- | --- | --- | --- | --- | --- | --- | --- |\n";
    for (const SceneFigures& scene : scenes) {
        const Run* base = find_run(scene, k0, last, "default");
        const Run* rules = find_run(scene, k0, last, "table_rules");
        const Run* mod4 = find_run(scene, k0, last, "table_mod4");
        if (!base || !rules || !mod4)
            continue;
        std::snprintf(line, sizeof line, "| %s | %d | %.1f %% | %s, %s | %s, %s | %s, %s | %s | %s |\n",
                      scene.name.c_str(), base->rung, 100.0 * base->stride3_share,
                      with_commas(base->fast.last_word_out).c_str(), with_commas(base->host.last_word_out).c_str(),
                      with_commas(rules->fast.last_word_out).c_str(), with_commas(rules->host.last_word_out).c_str(),
                      with_commas(mod4->fast.last_word_out).c_str(), with_commas(mod4->host.last_word_out).c_str(),
                      with_commas(base->fast.search.bank_stalls).c_str(),
                      with_commas(mod4->fast.search.bank_stalls).c_str());
        out << line;
    }
}

}

int main(int argc, char** argv)
{
    if (argc < 5) {
        std::fprintf(stderr, "usage: knn_study table scene-folder output-folder figures.md [--k K] [--budget B] [--scale S] [--only name] [--jobs N]\n");
        return 2;
    }
    Options options;
    std::string table = argv[1];
    std::string folder = argv[2];
    std::string output = argv[3];
    std::string figures_path = argv[4];
    std::vector<std::string> only;
    unsigned jobs = std::max(1u, std::thread::hardware_concurrency());
    for (int i = 5; i + 1 < argc; i += 2) {
        std::string option = argv[i];
        if (option == "--k")
            options.shift = std::atoi(argv[i + 1]);
        else if (option == "--budget")
            options.pass_budget = static_cast<uint32_t>(std::atol(argv[i + 1]));
        else if (option == "--scale")
            options.census_scale = static_cast<uint32_t>(std::atol(argv[i + 1]));
        else if (option == "--only")
            only.push_back(argv[i + 1]);
        else if (option == "--jobs")
            jobs = static_cast<unsigned>(std::max(1, std::atoi(argv[i + 1])));
        else {
            std::fprintf(stderr, "knn_study: unknown option %s\n", option.c_str());
            return 2;
        }
    }
    options.misses = output + "/misses";
    if (std::system(("mkdir -p '" + options.misses + "'").c_str()) != 0) {
        std::fprintf(stderr, "knn_study: cannot create %s\n", options.misses.c_str());
        return 1;
    }

    std::vector<SceneSpec> specs;
    std::string error;
    if (!read_scene_table(table, specs, error)) {
        std::fprintf(stderr, "knn_study: %s\n", error.c_str());
        return 1;
    }
    if (!only.empty())
        specs.erase(std::remove_if(specs.begin(), specs.end(),
                                   [&](const SceneSpec& s) { return std::find(only.begin(), only.end(), s.name) == only.end(); }),
                    specs.end());
    if (specs.empty()) {
        std::fprintf(stderr, "knn_study: no scenes\n");
        return 1;
    }

    std::vector<SceneFigures> scenes(specs.size());
    std::atomic<size_t> next{0};
    std::mutex print;
    auto worker = [&]() {
        for (size_t i = next++; i < specs.size(); i = next++) {
            scenes[i].name = specs[i].name;
            study_scene(folder + "/" + specs[i].name + ".scn", options, scenes[i]);
            std::lock_guard<std::mutex> lock(print);
            std::fprintf(stderr, "knn_study: %s %s\n", specs[i].name.c_str(), scenes[i].error.empty() ? "done" : scenes[i].error.c_str());
        }
    };
    unsigned threads = std::min<unsigned>(jobs, static_cast<unsigned>(specs.size()));
    std::vector<std::thread> pool;
    for (unsigned t = 0; t < threads; t++)
        pool.emplace_back(worker);
    for (std::thread& thread : pool)
        thread.join();

    bool failed = false;
    for (const SceneFigures& scene : scenes)
        if (!scene.error.empty())
            failed = true;
    if (failed)
        return 1;

    std::ofstream out(figures_path);
    write_figures(out, scenes, options);
    out.close();
    if (!out) {
        std::fprintf(stderr, "knn_study: cannot write %s\n", figures_path.c_str());
        return 1;
    }
    return 0;
}
