#include "estimate.h"

#include <algorithm>
#include <deque>
#include <unordered_map>

namespace knn {

namespace {

struct Query {
    uint32_t index = 0;
    bool out_of_range = false;
    Point position;
    uint64_t group = 0;
    int burst = 0;
};

// held is min(n, C) of the bucket, what it adds to the remaining words W until it is finished
struct Segment {
    uint32_t start = 0;
    uint32_t words = 0;
    uint32_t stride = 1;
    uint32_t held = 0;
};

struct Batch {
    std::vector<int> queries;
    std::vector<Segment> segments;
    uint32_t probes = 0;
    uint64_t ready = UINT64_MAX;
    int rung = 0;
    bool probes_counted = false;
    bool accepted = false;
    bool unsearched = false;
    bool tail_cut = false;
    bool stopped = false;
    uint64_t held = 0;
    uint64_t headers = 0;
    uint64_t skipped = 0;
    uint64_t words = 0;
};

// the phase's limits: the census takes queries for census_limit cycles, the search runs the pass time bound
struct Limits {
    uint32_t seed = open_seed;
    uint64_t census_limit = UINT64_MAX;
    size_t taken = 0;
    std::vector<uint32_t> summed;
    bool census_dropped = false;

    bool bound = false;
    uint64_t records = 0;
    uint64_t raise_limit = 0;
    uint64_t cutoff_limit = 0;
    int census_rung = 0;
    bool raise = false;
    bool cutoff = false;
    bool raise_next = false;
    bool cutoff_next = false;
    uint64_t raise_cycle = 0;
    uint64_t cutoff_cycle = 0;
    uint64_t monitor_start = 0;
    uint64_t monitor_peak = 0;

    // virtual drain of a host at 150 MB/s, and the cycles left out of T'
    uint64_t drain_queue = 0;
    uint64_t drain_end = 0;
    uint64_t left_out = 0;
    std::vector<uint32_t> raised;
    std::vector<uint32_t> unsearched;

    // Tail bound, with Q, the cycles left out of T' before Q, and the drain owed 18 (V_t + N - P). V_t is a second
    // virtual drain that takes no record while it holds 910, so a host faster than 150 MB/s leaves no phantom drain.
    bool tail = false;
    uint64_t tail_raise_limit = 0;
    uint64_t tail_limit = 0;
    uint64_t tail_pace_limit = 0;
    uint64_t host_pause = 0;
    bool last_read = false;
    uint64_t last_query = 0;
    uint64_t left_out_at_last = 0;
    uint64_t owed = 0;
    uint64_t tail_drain_queue = 0;
    uint64_t tail_drain_end = 0;
    bool tail_raise = false;
    bool tail_cutoff = false;
    bool tail_raise_next = false;
    bool tail_cutoff_next = false;
    uint64_t tail_raise_cycle = 0;
    uint64_t tail_cutoff_cycle = 0;
    uint64_t tail_monitor_start = 0;
    uint64_t tail_monitor_peak = 0;
    uint64_t stops = 0;
    std::vector<uint32_t> tail_raised;
    std::vector<uint32_t> tail_unsearched;
    std::vector<uint32_t> stopped;
};

uint32_t capped_words(uint32_t count, int rung)
{
    uint32_t cap = rung_cap(rung);
    return cap == 0 ? count : std::min(count, cap);
}

class Window {
public:
    explicit Window(const std::vector<Query>& queries) : queries_(queries), issued_(queries.size(), 0) {}

    int size() const { return size_; }

    void add(int id)
    {
        age_.push_back(id);
        groups_[queries_[id].group].push_back(id);
        size_++;
    }

    std::vector<int> take_group(int limit)
    {
        while (issued_[age_.front()])
            age_.pop_front();
        uint64_t group = queries_[age_.front()].group;
        std::deque<int>& members = groups_[group];
        std::vector<int> taken;
        while (!members.empty() && static_cast<int>(taken.size()) < limit) {
            int id = members.front();
            members.pop_front();
            issued_[id] = 1;
            taken.push_back(id);
        }
        if (members.empty())
            groups_.erase(group);
        size_ -= static_cast<int>(taken.size());
        return taken;
    }

private:
    const std::vector<Query>& queries_;
    std::vector<char> issued_;
    std::deque<int> age_;
    std::unordered_map<uint64_t, std::deque<int>> groups_;
    int size_ = 0;
};

// lane work of one batch, with exact skip decisions
void plan_batch(const Keyframe& keyframe, const std::vector<Query>& queries, bool census, int rung, uint32_t seed,
                Batch& batch, std::vector<NearestList>& lists)
{
    batch.rung = rung;
    batch.segments.clear();
    batch.headers = batch.skipped = batch.words = batch.held = 0;
    lists.assign(batch.queries.size(), NearestList(seed));
    const Query& first = queries[batch.queries[0]];
    if (first.out_of_range) {
        batch.segments.push_back(Segment{0, 0, 1});
        return;
    }

    // a second plan of the batch at another rung reads no directory slot again
    uint32_t* probes = batch.probes_counted ? nullptr : &batch.probes;
    batch.probes_counted = true;
    int shift = keyframe.shift;
    int32_t kx = axis_key(first.position.x, shift);
    int32_t ky = axis_key(first.position.y, shift);
    int32_t kz = axis_key(first.position.z, shift);

    for (int n = 0; n < 27; n++) {
        int32_t nx = kx + neighbor_offsets[n][0];
        int32_t ny = ky + neighbor_offsets[n][1];
        int32_t nz = kz + neighbor_offsets[n][2];
        if (!axis_key_in_range(nx, shift) || !axis_key_in_range(ny, shift) || !axis_key_in_range(nz, shift))
            continue;
        Bucket bucket;
        if (!keyframe.bucket(nx, ny, nz, bucket, probes))
            continue;

        batch.headers++;
        bool own = n == 0;

        // the census streams only an own voxel within the limit, uncapped
        if (census) {
            bool stream = own && bucket.count <= census_own_limit;
            batch.segments.push_back(Segment{bucket.start, stream ? bucket.count : 0, 1});
            if (stream)
                batch.words += bucket.count;
            continue;
        }

        uint32_t held = capped_words(bucket.count, rung);
        batch.held += held;
        bool needed = own;
        for (size_t q = 0; q < batch.queries.size() && !needed; q++)
            needed = lane_needs(lists[q], box_distance(queries[batch.queries[q]].position, nx, ny, nz, shift));
        if (!needed) {
            batch.segments.push_back(Segment{bucket.start, 0, 1, held});
            batch.skipped++;
            continue;
        }

        Segment segment{bucket.start, streamed_words(bucket.count, rung), bucket_stride(bucket.count, rung), held};
        batch.segments.push_back(segment);
        batch.words += segment.words;
        for (uint32_t w = 0; w < segment.words; w++) {
            uint32_t word = segment.start + w * segment.stride;
            for (size_t q = 0; q < batch.queries.size(); q++)
                lists[q].insert(squared_distance(queries[batch.queries[q]].position, keyframe.reference_point[word]),
                                keyframe.reference_index[word]);
        }
    }

    if (batch.segments.empty())
        batch.segments.push_back(Segment{0, 0, 1});
}

struct Stream {
    int pending = -1;
    int current = -1;
    size_t segment = 0;
    uint32_t word = 0;
    int load_left = 0;
    int header_left = 0;
    uint64_t free_at = 0;
    bool finishing = false;

    // remaining words W of the started batch, its words issued, and a batch the stop rule ends next cycle
    uint64_t remaining = 0;
    uint64_t issued = 0;
    int stop = -1;
};

struct Shadow {
    int batch = -1;
    size_t taken = 0;
    uint64_t ready = 0;
};

struct Packer {
    bool enabled = false;
    double rate = 0.0;
    double credit = 0.0;
    uint64_t fifo = 0;
    uint64_t capacity = 0;
    int record_left = 0;
    uint64_t records_total = 0;
    uint64_t records_started = 0;
    bool end_started = false;
    bool end_written = false;
    uint64_t end_written_at = 0;
    uint64_t words_out = 0;
    uint64_t words_total = 0;
    uint64_t last_word_out = 0;
    uint64_t full_cycles = 0;
};

bool same_list(const NearestList& want, const NearestList& got)
{
    bool same = want.count == got.count;
    for (int e = 0; same && e < want.count; e++)
        same = want.entries[e].index == got.entries[e].index && want.entries[e].distance == got.entries[e].distance;
    return same;
}

// runs one phase (census or search) from its start cycle, cycle by cycle
void run_phase(const Keyframe& keyframe, const std::vector<Query>& queries, bool census, int rung, int read_slots,
               int read_cycles, const EstimatorConfig& config, PhaseFigures& figures, Packer& packer,
               const PassResult* exact, uint64_t& mismatches, uint64_t& last_query_done, Limits& limits)
{
    int lanes = config.lanes_per_stream;
    size_t total = queries.size();
    Window window(queries);
    std::vector<Batch> batches;
    batches.reserve(total);
    std::vector<NearestList> lists;
    std::vector<Stream> streams(config.streams);
    std::vector<Shadow> shadows(config.streams);
    std::deque<int> probe_queue;
    ReadPorts ports(config.streams, config.bank_ports);
    std::vector<int> wanted(config.streams, -1);
    std::vector<char> granted(config.streams, 0);

    // the exact pass serves as the reference at its own rung, a direct search at any other
    std::vector<uint32_t> exact_slot;
    if (exact) {
        exact_slot.assign(scan_slots, 0);
        for (size_t i = 0; i < exact->results.size(); i++)
            exact_slot[exact->results[i].query] = static_cast<uint32_t>(i);
    }
    auto check_batch = [&](const Batch& batch) {
        if (census || queries[batch.queries[0]].out_of_range)
            return;
        for (size_t q = 0; q < batch.queries.size(); q++) {
            const Query& query = queries[batch.queries[q]];
            bool same = exact && batch.rung == exact->rung
                      ? same_list(exact->results[exact_slot[query.index]].nearest, lists[q])
                      : same_list(search_query(keyframe, query.position, batch.rung, limits.seed), lists[q]);
            mismatches += !same;
        }
    };

    size_t read_next = 0;
    size_t reader_buffered = 0;
    size_t transformed = 0;
    uint64_t read_done_at = figures.start;
    bool reading = false;
    size_t read_end = 0;
    size_t queries_done = 0;
    int round = 0;
    figures.queries = total;

    uint64_t t = figures.start;
    while (true) {
        // Pass time bound, from the monitor of the cycle before. Once the end-of-pass record is written, a switch
        // can change no record and no word of it, so the monitor is no longer followed.
        if (limits.bound && !packer.end_written) {
            if (limits.raise_next && !limits.raise) {
                limits.raise = true;
                limits.raise_cycle = t;
            }
            if (limits.cutoff_next && !limits.cutoff) {
                limits.cutoff = true;
                limits.cutoff_cycle = t;
            }
            if (limits.tail_raise_next && !limits.tail_raise) {
                limits.tail_raise = true;
                limits.tail_raise_cycle = t;
            }
            if (limits.tail_cutoff_next && !limits.tail_cutoff) {
                limits.tail_cutoff = true;
                limits.tail_cutoff_cycle = t;
            }
            uint64_t monitor = t - limits.left_out + drain_cycles * (limits.records - packer.records_started);
            if (t == figures.start)
                limits.monitor_start = monitor;
            limits.monitor_peak = std::max(limits.monitor_peak, monitor);
            limits.raise_next = monitor >= limits.raise_limit;
            limits.cutoff_next = monitor >= limits.cutoff_limit;
            limits.owed = drain_cycles * (limits.tail_drain_queue + limits.records - packer.records_started);
        }

        // The last query waits in the reader until every earlier one has left the probe engine and every stream
        // holds 2 W_h <= TAIL_PACE_LIMIT, both as registered at the end of the cycle before.
        bool last_waits = false;
        if (limits.tail && transformed + 1 == total) {
            last_waits = window.size() > 0 || !probe_queue.empty();
            for (const Stream& stream : streams) {
                uint64_t held = stream.current >= 0 ? stream.remaining : 0;
                if (stream.pending >= 0) {
                    const Batch& waiting = batches[stream.pending];
                    last_waits |= waiting.ready >= t;
                    held += waiting.held;
                }
                last_waits |= 2 * held > limits.tail_pace_limit;
            }
        }

        // reader, one burst at a time into a small buffer
        if (reading && t >= read_done_at) {
            reader_buffered += read_end - read_next;
            read_next = read_end;
            reading = false;
        }
        if (!reading && read_next < total && reader_buffered + read_slots <= static_cast<size_t>(config.reader_buffer)) {
            read_end = read_next;
            while (read_end < total && queries[read_end].burst == queries[read_next].burst)
                read_end++;
            reading = true;
            read_done_at = t + read_cycles;
        }

        // transform, one query per cycle into the window, and after the census limit every word is dropped
        bool census_closed = census && t >= figures.start + limits.census_limit;
        if (census_closed) {
            limits.census_dropped |= reader_buffered > 0;
            reader_buffered = 0;
        } else if (reader_buffered > 0 && window.size() < config.window && !last_waits) {
            window.add(static_cast<int>(transformed));
            transformed++;
            reader_buffered--;
            if (!census && transformed == total) {
                limits.last_read = true;
                limits.last_query = t;
                limits.left_out_at_last = limits.left_out;
            }
        }

        // Tail monitor G = U + 18 (V_t + N - P) from Q on, where U counts the cycles T' counts. The tail
        // switches follow one cycle later, as the pass switches do, and so does the stop of a started batch whose
        // remaining words can no longer fit: U + 2 W + STOP_COST >= TAIL_LIMIT.
        if (limits.bound && limits.last_read && !packer.end_written) {
            uint64_t tail_clock = t - limits.last_query - (limits.left_out - limits.left_out_at_last);
            uint64_t tail_monitor = tail_clock + limits.owed;
            if (t == limits.last_query)
                limits.tail_monitor_start = tail_monitor;
            limits.tail_monitor_peak = std::max(limits.tail_monitor_peak, tail_monitor);
            if (limits.tail) {
                limits.tail_raise_next = tail_monitor >= limits.tail_raise_limit;
                limits.tail_cutoff_next = tail_monitor >= limits.tail_limit;
                for (Stream& stream : streams) {
                    if (stream.current < 0)
                        continue;
                    const Batch& batch = batches[stream.current];
                    if (!batch.unsearched && !batch.stopped && !stream.finishing
                        && tail_clock + 2 * stream.remaining + stop_cost >= limits.tail_limit)
                        stream.stop = stream.current;
                }
            }
        }

        // scheduler, one batch per cycle
        for (int k = 0; k < config.streams; k++) {
            int s = (round + k) % config.streams;
            if (streams[s].pending >= 0 || window.size() == 0)
                continue;
            Batch batch;
            batch.queries = window.take_group(lanes);
            plan_batch(keyframe, queries, census, rung, limits.seed, batch, lists);
            check_batch(batch);
            batches.push_back(std::move(batch));
            streams[s].pending = static_cast<int>(batches.size()) - 1;
            probe_queue.push_back(streams[s].pending);
            figures.batches++;
            break;
        }
        round = (round + 1) % config.streams;

        // probe engine, and a batch it accepts under the cutoff or after the census limit gets no probes
        if (!probe_queue.empty()) {
            uint32_t budget = config.probes_per_cycle;
            while (!probe_queue.empty()) {
                Batch& batch = batches[probe_queue.front()];
                if (!batch.accepted) {
                    batch.accepted = true;
                    bool outside = queries[batch.queries[0]].out_of_range;
                    if (census_closed)
                        limits.census_dropped = true;
                    else if (census && !outside)
                        for (int id : batch.queries)
                            limits.summed.push_back(queries[id].index);
                    if (census_closed || ((limits.cutoff || limits.tail_cutoff) && !outside)) {
                        batch.unsearched = !census;
                        batch.tail_cut = !census && !limits.cutoff;
                        batch.probes = 0;
                        batch.segments.assign(1, Segment{0, 0, 1});
                        batch.headers = batch.skipped = batch.words = batch.held = 0;
                    }
                    figures.probes += batch.probes;
                }
                uint32_t used = std::min(budget, batch.probes);
                batch.probes -= used;
                budget -= used;
                if (batch.probes > 0)
                    break;
                batch.ready = t + config.probe_latency;
                probe_queue.pop_front();
            }
        }

        // streams start batches, and a batch takes its rung here: the cutoff pops its buckets unstreamed
        for (Stream& stream : streams) {
            if (stream.current >= 0 || stream.pending < 0 || t < stream.free_at)
                continue;
            Batch& batch = batches[stream.pending];
            if (batch.ready > t)
                continue;
            bool outside = queries[batch.queries[0]].out_of_range;
            if (limits.bound && !batch.unsearched) {
                if ((limits.cutoff || limits.tail_cutoff) && !outside) {
                    batch.unsearched = true;
                    batch.tail_cut = !limits.cutoff;
                    for (Segment& segment : batch.segments)
                        segment.words = 0;
                    batch.headers = batch.skipped = batch.words = batch.held = 0;
                } else if ((limits.raise || limits.tail_raise) && limits.census_rung != fallback_rung) {
                    if (outside) {
                        batch.rung = fallback_rung;
                    } else {
                        plan_batch(keyframe, queries, census, fallback_rung, limits.seed, batch, lists);
                        check_batch(batch);
                    }
                    for (int id : batch.queries) {
                        limits.raised.push_back(queries[id].index);
                        if (!limits.raise)
                            limits.tail_raised.push_back(queries[id].index);
                    }
                }
            }
            if (batch.unsearched)
                for (int id : batch.queries) {
                    limits.unsearched.push_back(queries[id].index);
                    if (batch.tail_cut)
                        limits.tail_unsearched.push_back(queries[id].index);
                }
            figures.headers += batch.headers;
            figures.buckets_skipped += batch.skipped;
            figures.words += batch.words;
            stream.current = stream.pending;
            stream.pending = -1;
            stream.segment = 0;
            stream.word = 0;
            stream.load_left = std::max(0, static_cast<int>(batch.queries.size()) * config.load_cycles_per_query
                                                - config.load_overlap_cycles);
            stream.header_left = config.header_cycles;
            stream.finishing = false;
            stream.remaining = batch.held;
            stream.issued = 0;
        }

        // a stopped batch issues nothing more and ends at once, its in-range queries unsearched
        for (Stream& stream : streams) {
            if (stream.stop < 0)
                continue;
            int id = stream.stop;
            stream.stop = -1;
            if (stream.current != id)
                continue;
            Batch& batch = batches[id];
            batch.stopped = true;
            figures.words -= batch.words - stream.issued;
            stream.finishing = true;
            stream.remaining = 0;
            limits.stops++;
            if (queries[batch.queries[0]].out_of_range)
                continue;
            for (int query : batch.queries) {
                limits.unsearched.push_back(queries[query].index);
                limits.stopped.push_back(queries[query].index);
            }
        }

        // loads, headers and read requests
        for (int s = 0; s < config.streams; s++) {
            Stream& stream = streams[s];
            wanted[s] = -1;
            if (stream.current < 0 || stream.finishing)
                continue;
            if (stream.load_left > 0) {
                stream.load_left--;
                continue;
            }
            if (stream.header_left > 0) {
                stream.header_left--;
                continue;
            }
            const Segment& segment = batches[stream.current].segments[stream.segment];
            if (stream.word < segment.words)
                wanted[s] = group_of(bank_of(segment.start + stream.word * segment.stride), config.group_table);
        }

        // bank reads
        ports.arbitrate(wanted, granted);
        for (int s = 0; s < config.streams; s++) {
            Stream& stream = streams[s];
            if (wanted[s] >= 0 && !granted[s]) {
                figures.bank_stalls++;
                continue;
            }
            if (wanted[s] >= 0) {
                stream.word++;
                stream.issued++;
                stream.remaining -= std::min<uint64_t>(stream.remaining, 1);
            }
            if (stream.current < 0 || stream.finishing || stream.load_left > 0 || stream.header_left > 0)
                continue;
            Batch& batch = batches[stream.current];
            const Segment& segment = batch.segments[stream.segment];
            if (stream.word >= segment.words) {
                stream.remaining -= std::min<uint64_t>(stream.remaining, segment.held - segment.words);
                stream.segment++;
                stream.word = 0;
                stream.header_left = config.header_cycles;
                if (stream.segment >= batch.segments.size())
                    stream.finishing = true;
            }
        }

        // batch ends hand their results to the shadow copy
        for (int s = 0; s < config.streams; s++) {
            Stream& stream = streams[s];
            if (stream.current < 0 || !stream.finishing)
                continue;
            if (!census) {
                if (shadows[s].batch >= 0) {
                    figures.shadow_stalls++;
                    continue;
                }
                shadows[s].batch = stream.current;
                shadows[s].taken = 0;
                shadows[s].ready = t + config.lane_latency;
            }
            queries_done += batches[stream.current].queries.size();
            if (queries_done == total)
                last_query_done = t + config.lane_latency;
            stream.current = -1;
            stream.free_at = t + config.batch_gap;
        }

        // packer takes whole records into the result fifo
        if (packer.enabled) {
            int budget = config.packer_words_per_cycle;
            bool waiting = false;
            uint64_t taken = 0;
            while (budget > 0) {
                if (packer.record_left > 0) {
                    if (packer.fifo >= packer.capacity) {
                        packer.full_cycles++;
                        break;
                    }
                    uint64_t room = packer.capacity - packer.fifo;
                    uint64_t words = std::min<uint64_t>({uint64_t(budget), uint64_t(packer.record_left), room});
                    packer.fifo += words;
                    packer.record_left -= static_cast<int>(words);
                    budget -= static_cast<int>(words);
                    if (packer.end_started && packer.record_left == 0) {
                        packer.end_written = true;
                        packer.end_written_at = t;
                    }
                    continue;
                }
                int best = -1;
                for (int s = 0; s < config.streams; s++)
                    if (shadows[s].batch >= 0 && shadows[s].ready <= t
                        && (best < 0 || shadows[s].ready < shadows[best].ready))
                        best = s;
                bool room = packer.capacity - packer.fifo >= 9;
                if (!room) {
                    if (best >= 0) {
                        packer.full_cycles++;
                        waiting = true;
                    }
                    break;
                }
                if (best >= 0) {
                    packer.record_left = 9;
                    packer.records_started++;
                    taken++;
                    if (++shadows[best].taken == batches[shadows[best].batch].queries.size())
                        shadows[best].batch = -1;
                } else if (!packer.end_started && packer.records_started == packer.records_total) {
                    packer.end_started = true;
                    packer.record_left = static_cast<int>(pass_end_words);
                } else {
                    break;
                }
            }

            // The virtual drain starts on a record in the cycle it is taken and lets it go 18 cycles later, so a
            // record holds Q up for exactly 18 counted cycles. A wait for fifo room while Q is zero is the host's
            // own delay, and T' leaves it out.
            if (limits.bound) {
                if (limits.drain_queue > 0 && t == limits.drain_end) {
                    limits.drain_queue--;
                    limits.drain_end = t + drain_cycles;
                }
                if (waiting && limits.drain_queue == 0)
                    limits.left_out++;
                if (limits.drain_queue == 0 && taken > 0)
                    limits.drain_end = t + drain_cycles;
                limits.drain_queue += taken;

                if (limits.tail_drain_queue > 0 && t == limits.tail_drain_end) {
                    limits.tail_drain_queue--;
                    limits.tail_drain_end = t + drain_cycles;
                }
                if (limits.tail_drain_queue == 0 && taken > 0)
                    limits.tail_drain_end = t + drain_cycles;
                limits.tail_drain_queue = std::min<uint64_t>(limits.tail_drain_queue + taken, fifo_records);
            }

            // host reads at a fixed rate and banks no credit while the fifo is empty or during its pause at Q
            if (!limits.last_read || t >= limits.last_query + limits.host_pause)
                packer.credit += packer.rate;
            uint64_t out = std::min<uint64_t>(packer.fifo, static_cast<uint64_t>(packer.credit));
            if (out > 0) {
                packer.fifo -= out;
                packer.credit -= static_cast<double>(out);
                packer.words_out += out;
                packer.last_word_out = t;
            }
            if (packer.fifo == 0)
                packer.credit = std::min(packer.credit, 1.0);
            if (packer.end_written && packer.fifo == 0) {
                figures.end = t;
                break;
            }
        } else if (queries_done == transformed && reader_buffered == 0 && read_next == total && !reading) {
            figures.end = t + config.lane_latency;
            limits.taken = transformed;
            figures.cut = census && limits.census_dropped;
            break;
        }

        t++;
    }
}

std::vector<Query> make_queries(const Scan& scan, const Keyframe& keyframe, const PassParameters& parameters,
                                const std::vector<uint32_t>& order, uint32_t read_slots)
{
    std::vector<Query> queries(order.size());
    for (size_t i = 0; i < order.size(); i++) {
        Query& query = queries[i];
        query.index = order[i];
        query.burst = static_cast<int>(order[i] / read_slots);
        query.out_of_range = !transform_point(parameters.transform, scan.slot(order[i]).point, query.position);
        if (query.out_of_range)
            query.group = (uint64_t(1) << 40) | i;
        else
            query.group = pack_key(axis_key(query.position.x, keyframe.shift), axis_key(query.position.y, keyframe.shift),
                                   axis_key(query.position.z, keyframe.shift));
    }
    return queries;
}

}

// Address a sits in bank (a + a div 32 + a div 1024) mod 32 at row a div 32. The skew moves a capped bucket
// whose stride is a multiple of 32 to a new bank on every word.
int bank_of(uint32_t address)
{
    return static_cast<int>((address + (address >> 5) + (address >> 10)) % reference_banks);
}

// eight banks a group, and banks 1, 2, 4, 8 or 16 apart are never in one group
int group_of(int bank)
{
    return group_of(bank, EstimatorConfig().group_table);
}

int group_of(int bank, uint64_t table)
{
    return static_cast<int>(table >> (2 * (bank & (reference_banks - 1))) & 3);
}

ReadPorts::ReadPorts(int streams, int ports) : streams_(streams), ports_(ports), first_(ports, 0) {}

void ReadPorts::arbitrate(const std::vector<int>& wanted, std::vector<char>& granted)
{
    granted.assign(streams_, 0);
    for (int port = 0; port < ports_; port++) {
        int members = (streams_ - port + ports_ - 1) / ports_;
        bool taken[bank_groups] = {};
        bool conflict = false;
        for (int k = 0; k < members; k++) {
            int s = port + ((first_[port] + k) % members) * ports_;
            if (wanted[s] < 0)
                continue;
            if (taken[wanted[s]]) {
                conflict = true;
                continue;
            }
            taken[wanted[s]] = true;
            granted[s] = 1;
        }

        // with two members this hands the priority to the one that lost
        if (conflict)
            first_[port] = (first_[port] + 1) % members;
    }
}

PhaseFigures estimate_census(const Scan& scan, const Keyframe& keyframe, const PassParameters& parameters,
                             const EstimatorConfig& config, CensusCut* cut)
{
    PhaseFigures figures;
    figures.start = config.job_start_cycles;
    figures.end = figures.start;
    if (cut)
        *cut = CensusCut();
    std::vector<Query> sample = make_queries(scan, keyframe, parameters, census_order(scan), census_sample_slots);
    if (sample.empty())
        return figures;
    Packer idle;
    uint64_t unused = 0;
    uint64_t done = 0;
    Limits limits;
    limits.seed = match_seed(parameters);
    limits.census_limit = parameters.census_limit;
    run_phase(keyframe, sample, true, 0, census_sample_slots, config.census_read_cycles, config, figures, idle, nullptr,
              unused, done, limits);
    if (cut) {
        cut->taken = static_cast<uint32_t>(limits.taken);
        cut->summed = std::move(limits.summed);
    }
    return figures;
}

PassEstimate estimate_pass(const Scan& scan, const Keyframe& keyframe, const PassParameters& parameters,
                           const PassResult& exact, const EstimatorConfig& config)
{
    PassEstimate estimate;
    estimate.census = estimate_census(scan, keyframe, parameters, config, &estimate.census_left);
    estimate.census_cut = estimate.census.cut;
    estimate.census_taken = estimate.census_left.taken;
    estimate.rung = exact.rung;
    if (estimate.census_cut)
        estimate.rung = choose_rung(run_census(scan, keyframe, parameters, &estimate.census_left), parameters);
    std::vector<Query> all = make_queries(scan, keyframe, parameters, scan.pass_order(), burst_slots);

    Packer packer;
    packer.enabled = true;
    packer.rate = config.host_rate / 4.0 / config.search_clock;
    packer.capacity = config.fifo_words;
    packer.records_total = all.size();
    estimate.search.start = estimate.census.end + config.census_decision_cycles;
    Limits limits;
    limits.seed = match_seed(parameters);
    limits.bound = true;
    limits.records = all.size();
    limits.raise_limit = parameters.raise_limit;
    limits.cutoff_limit = parameters.cutoff_limit;
    limits.census_rung = estimate.rung;
    limits.tail = config.tail_bound;
    limits.tail_raise_limit = parameters.tail_raise_limit;
    limits.tail_limit = parameters.tail_limit;
    limits.tail_pace_limit = parameters.tail_pace_limit;
    limits.host_pause = static_cast<uint64_t>(std::max(0, config.host_pause));
    run_phase(keyframe, all, false, estimate.rung, burst_slots, config.read_burst_cycles, config, estimate.search,
              packer, &exact, estimate.result_mismatches, estimate.last_query_done, limits);
    estimate.monitor_start = limits.monitor_start;
    estimate.monitor_peak = limits.monitor_peak;
    estimate.monitor_left_out = limits.left_out;
    estimate.raise_cycle = limits.raise_cycle;
    estimate.cutoff_cycle = limits.cutoff_cycle;
    estimate.raised = std::move(limits.raised);
    estimate.unsearched = std::move(limits.unsearched);
    estimate.last_query_read = limits.last_query;
    estimate.tail_monitor_start = limits.tail_monitor_start;
    estimate.tail_monitor_peak = limits.tail_monitor_peak;
    estimate.tail_left_out = limits.left_out - limits.left_out_at_last;
    estimate.tail_raise_cycle = limits.tail_raise_cycle;
    estimate.tail_cutoff_cycle = limits.tail_cutoff_cycle;
    estimate.batches_stopped = limits.stops;
    estimate.tail_raised = std::move(limits.tail_raised);
    estimate.tail_unsearched = std::move(limits.tail_unsearched);
    estimate.stopped = std::move(limits.stopped);

    estimate.end_record_written = packer.end_written_at;
    estimate.last_word_out = packer.last_word_out;
    estimate.fifo_full_cycles = packer.full_cycles;
    estimate.result_words = packer.words_out;
    return estimate;
}

PassCounts pass_counts(const PassEstimate& estimate)
{
    PassCounts counts;
    counts.cycles = static_cast<uint32_t>(std::min<uint64_t>(estimate.end_record_written, 0xFFFFFFFFu));
    counts.words_streamed = static_cast<uint32_t>(std::min<uint64_t>(estimate.search.words, 0xFFFFFFFFu));
    counts.raise_cycle = static_cast<uint32_t>(std::min<uint64_t>(estimate.raise_cycle, 0xFFFFFFFFu));
    counts.cutoff_cycle = static_cast<uint32_t>(std::min<uint64_t>(estimate.cutoff_cycle, 0xFFFFFFFFu));
    counts.census_cut = estimate.census_cut;
    counts.census = estimate.census_left;
    counts.raised_queries = estimate.raised;
    counts.unsearched_queries = estimate.unsearched;
    counts.last_query_cycle = static_cast<uint32_t>(std::min<uint64_t>(estimate.last_query_read, 0xFFFFFFFFu));
    counts.tail_raised_queries = estimate.tail_raised;
    counts.tail_unsearched_queries = estimate.tail_unsearched;
    counts.stopped_queries = estimate.stopped;
    return counts;
}

// a query of a stopped batch may have been raised when its batch started, and its record is unsearched
BoundRecords PassEstimate::records() const
{
    std::vector<char> unsearched_query(scan_slots, 0);
    for (uint32_t query : unsearched)
        unsearched_query[query & (scan_slots - 1)] = 1;
    auto still_raised = [&](const std::vector<uint32_t>& queries) {
        uint32_t count = 0;
        for (uint32_t query : queries)
            count += !unsearched_query[query & (scan_slots - 1)];
        return count;
    };
    BoundRecords records;
    records.tail_raised = still_raised(tail_raised);
    records.pass_raised = still_raised(raised) - records.tail_raised;
    records.tail_unsearched = static_cast<uint32_t>(tail_unsearched.size());
    records.stopped = static_cast<uint32_t>(stopped.size());
    records.pass_unsearched = static_cast<uint32_t>(unsearched.size()) - records.tail_unsearched - records.stopped;
    return records;
}

}
