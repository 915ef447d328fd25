#include "samodel/link.hpp"

#include <algorithm>
#include <string>

namespace samodel {

std::vector<BlockTiming> block_timing(const Case& c) {
    std::vector<BlockTiming> timing;
    uint64_t cycle = c.training;
    for (unsigned b = 0; b < c.blocks; ++b) {
        BlockTiming t;
        t.block = b;
        t.has_start = cycle > 0;
        t.start_cycle = t.has_start ? cycle - 1 : 0;
        t.first_cycle = cycle;
        t.symbols = c.symbols_in_block(b);
        t.cycles = t.symbols / 2;
        timing.push_back(t);
        cycle = t.first_cycle + t.cycles + c.gap;
    }
    return timing;
}

uint64_t total_link_cycles(const Case& c) {
    const BlockTiming& last = block_timing(c).back();
    return last.first_cycle + last.cycles + c.gap;
}

std::array<uint8_t, 16> data_words(IQ x0, IQ x1, IQ y0, IQ y1) {
    std::array<uint8_t, 16> words{};
    auto pack = [](int8_t s0, int8_t s1, unsigned p) {
        auto bit = [](int8_t value, unsigned n) { return (static_cast<uint8_t>(value) >> n) & 1u; };
        return static_cast<uint8_t>((bit(s0, 2 * p) << 3) | (bit(s0, 2 * p + 1) << 2) | (bit(s1, 2 * p) << 1) |
                                    bit(s1, 2 * p + 1));
    };
    for (unsigned p = 0; p < 4; ++p) {
        words[p] = pack(x0.i, x1.i, p);
        words[4 + p] = pack(x0.q, x1.q, p);
        words[8 + p] = pack(y0.i, y1.i, p);
        words[12 + p] = pack(y0.q, y1.q, p);
    }
    return words;
}

LinkEncoder::LinkEncoder(const Case& c) : case_(c), timing_(block_timing(c)), stimulus_(c), end_(total_link_cycles(c)) {}

bool LinkEncoder::next(LinkCycle& out) {
    if (cycle_ >= end_) return false;
    out = LinkCycle{};
    out.cycle = cycle_;
    out.word.fill(training_word);

    // the block whose start-of-block cycle or data cycles contain this cycle
    auto it = std::upper_bound(timing_.begin(), timing_.end(), cycle_,
                               [](uint64_t cycle, const BlockTiming& t) { return cycle + 1 < t.first_cycle; });
    if (it != timing_.begin()) {
        const BlockTiming& t = *(it - 1);
        if (t.has_start && cycle_ == t.start_cycle) {
            out.kind = LinkCycle::Kind::start;
            out.block = static_cast<int32_t>(t.block);
            out.word.fill(start_word);
            for (const auto& missing : case_.missing_starts)
                if (missing.block == t.block) out.word[missing.pair] = training_word;
        } else if (cycle_ < t.first_cycle + t.cycles) {
            if (loaded_ != static_cast<int32_t>(t.block)) {
                while (loaded_ < static_cast<int32_t>(t.block)) {
                    stimulus_.next(block_);
                    loaded_ = static_cast<int32_t>(block_.block);
                }
            }
            uint32_t bc = static_cast<uint32_t>(cycle_ - t.first_cycle);
            out.kind = LinkCycle::Kind::data;
            out.block = static_cast<int32_t>(t.block);
            out.block_cycle = bc;
            auto words = data_words(block_.x[2 * bc], block_.x[2 * bc + 1], block_.y[2 * bc], block_.y[2 * bc + 1]);
            std::copy(words.begin(), words.end(), out.word.begin());

            if (bc < header_cycles) {
                bool corrupt = std::find(case_.crc_errors.begin(), case_.crc_errors.end(), t.block) != case_.crc_errors.end();
                uint64_t header = header_word(t.block, corrupt);
                out.word[frame_pair] = static_cast<uint8_t>((header >> (60 - 4 * bc)) & 0xfu);
            } else {
                out.word[frame_pair] = idle_word;
            }
        }
    }

    for (const auto& lost : case_.lost_clocks) {
        uint64_t from = timing_[lost.block].first_cycle + lost.cycle;
        if (cycle_ >= from && cycle_ < from + lost.cycles) (lost.side == Side::left ? out.clock_l : out.clock_r) = false;
    }

    ++cycle_;
    return true;
}

namespace {

// Per-side result of training at one start of block
enum class StartSeen : uint8_t { none, training, aligned, open };

// Cycle-level copy of the training timing of one side: the reference's
// training runs drive the sweep slots, each phase ends with a descent to the
// lowest centre, and the next start that follows 8 cycles of training in the
// aligning mode trains the side unless one of its pairs misses the word. The
// reference is found at cycle `found`.
std::vector<StartSeen> train_side(const std::vector<BlockTiming>& timing, const std::vector<bool>& training,
                                  const std::vector<bool>& missing, uint64_t found, unsigned descent_a,
                                  unsigned descent_b) {
    enum class Mode { search, sweep, centre, align, track } mode = Mode::search;
    std::vector<StartSeen> seen(timing.size(), StartSeen::none);
    std::vector<int> block_at_start(training.size(), -1);
    for (const auto& t : timing)
        if (t.has_start) block_at_start[t.start_cycle] = static_cast<int>(t.block);

    bool phase_b = false, load_request = false, load = false;
    unsigned ref_run = 0, slot_phase = 0, history = 0, gap_count = 0;
    uint32_t pipe = 0;
    unsigned next_tap = 0, cursor = 0, position = 0;
    uint64_t centre_done = 0, align_from = 0;

    for (uint64_t t = 0; t < training.size(); ++t) {
        bool tr = training[t] && mode != Mode::search;
        bool running = ref_run == 8;
        bool run2 = t >= 2 && training[t - 1] && training[t - 2];
        int block = block_at_start[t];

        // start of block seen at this cycle's start-of-block word
        if (block >= 0) {
            StartSeen& s = seen[static_cast<size_t>(block)];
            if (mode == Mode::sweep || mode == Mode::centre)
                s = running ? StartSeen::training : StartSeen::none;
            else if (mode == Mode::align)
                s = t < align_from + 12 ? StartSeen::open
                    : gap_count < 8     ? StartSeen::none
                    : missing[static_cast<size_t>(block)] ? StartSeen::training
                                                          : StartSeen::aligned;
            else if (mode == Mode::track)
                s = StartSeen::aligned;
            if (s == StartSeen::aligned && mode == Mode::align) mode = Mode::track;
        }

        bool next_load_request = false;
        switch (mode) {
        case Mode::search:
            if (t == found) {
                mode = Mode::sweep;
                phase_b = false;
                next_load_request = true;
                slot_phase = 0;
                pipe = 0;
                next_tap = cursor = 0;
            }
            break;
        case Mode::sweep: {
            bool issue_window = running && slot_phase == 0 && next_tap < 128 && !load;
            bool issue = issue_window && (position == next_tap || position + 1 == next_tap || position == next_tap + 1);
            bool step = issue_window && position != next_tap;
            bool down = position > next_tap;
            bool commit = (pipe >> 8) & 1u;
            bool valid = commit && history == 0xf;
            bool done = cursor >= 128;
            slot_phase = running ? (slot_phase + 1) & 3u : 0;
            pipe = ((pipe << 1) | (issue ? 1u : 0u)) & 0x1ffu;
            if (issue) ++next_tap;
            if (commit && !valid) {
                pipe = 0;
                next_tap = cursor;
            } else if (valid) {
                ++cursor;
            }
            if (load_request)
                position = 0;
            else if (step)
                position = down ? position - 1 : position + 1;
            if (done) {
                mode = Mode::centre;
                centre_done = t + (phase_b ? scan_second_cycles : scan_first_cycles) +
                              2 * uint64_t{phase_b ? descent_b : descent_a} + 3;
            }
            break;
        }
        case Mode::centre:
            slot_phase = 0;
            pipe = 0;
            next_tap = cursor = 0;
            if (t == centre_done) {
                if (!phase_b) {
                    phase_b = true;
                    mode = Mode::sweep;
                    next_load_request = true;
                } else {
                    mode = Mode::align;
                    align_from = t + 1;
                }
            }
            break;
        case Mode::align:
        case Mode::track:
            break;
        }
        if (mode == Mode::align || mode == Mode::track)
            gap_count = run2 ? std::min(gap_count + 1, 63u) : 0;
        if (mode == Mode::track) break;

        load = load_request;
        load_request = next_load_request;
        ref_run = !tr ? 0 : std::min(ref_run + 1, 8u);
        history = ((history << 1) | (tr ? 1u : 0u)) & 0xfu;
    }
    // every start after the one that trained the side is taken
    bool trained = false;
    for (auto& s : seen) {
        if (trained && s == StartSeen::none) s = StartSeen::aligned;
        if (s == StartSeen::aligned) trained = true;
    }
    return seen;
}

struct Seen {
    uint64_t cycle;
    unsigned code;
};

[[noreturn]] void open_outcome(const Case& c, const std::string& what) {
    throw CaseError(c.name + ": " + what + "; the void rules leave its outcome open");
}

// Training word on every pair in each link cycle of the case
std::vector<bool> training_cycles(const Case& c, const std::vector<BlockTiming>& timing) {
    std::vector<bool> training(total_link_cycles(c), true);
    for (const auto& t : timing) {
        if (t.has_start) training[t.start_cycle] = false;
        for (uint64_t n = t.first_cycle; n < t.first_cycle + t.cycles; ++n) training[n] = false;
    }
    return training;
}

}  // namespace

std::vector<TrainingStart> training_starts(const Case& c) {
    std::vector<BlockTiming> timing = block_timing(c);
    std::vector<bool> training = training_cycles(c, timing);

    // The reference is taken as found in the first training stretch long
    // enough to hold it and still report the next start, and in a long
    // stretch within three further search taps
    uint64_t stretch = 0, length = 0;
    for (uint64_t n = 0; n <= training.size(); ++n) {
        if (n < training.size() && training[n]) {
            if (length++ == 0) stretch = n;
            continue;
        }
        if (length >= reference_found_cycles + 10) break;
        length = 0;
    }
    if (length < reference_found_cycles + 10)
        throw CaseError(c.name + ": no training stretch long enough to find a reference");
    uint64_t latest = std::min<uint64_t>(length - 10, reference_found_cycles + 3 * search_dwell_cycles);

    std::vector<TrainingStart> out(timing.size(), TrainingStart::none);
    for (unsigned side = 0; side < 2; ++side) {
        std::vector<bool> missing(timing.size(), false);
        for (const auto& m : c.missing_starts)
            if ((m.pair >= 8 && m.pair < 16) == (side == 1)) missing[m.block] = true;
        // Inside one unbroken stretch every step of training follows the
        // reference's cycle by a fixed time, so when the latest reference
        // with the longest descents trains the side at the stretch's own
        // start of block, every other case does the same. Otherwise every
        // cycle is tried, because the slot phase at each gap makes the outcome
        // jump back and forth.
        std::vector<StartSeen> first =
            train_side(timing, training, missing, stretch + latest, descent_max_taps, descent_max_taps);
        auto next_start = std::find_if(timing.begin(), timing.end(),
                                       [&](const BlockTiming& t) { return t.has_start && t.start_cycle > stretch; });
        bool settled = next_start != timing.end() && first[next_start->block] == StartSeen::aligned;
        for (uint64_t found = reference_found_cycles; found <= latest && !settled; ++found) {
            for (unsigned a : {descent_min_taps, descent_max_taps}) {
                for (unsigned b : {descent_min_taps, descent_max_taps}) {
                    std::vector<StartSeen> seen = train_side(timing, training, missing, stretch + found, a, b);
                    for (size_t n = 0; n < seen.size(); ++n)
                        if (seen[n] == StartSeen::open || (!first.empty() && seen[n] != first[n]))
                            open_outcome(c, "training reaches block " + std::to_string(n) +
                                                " at a point that depends on the eye centres and the cycle the reference is found");
                    if (first.empty()) first = seen;
                }
            }
        }
        // both sides trained, or either side with a start of its own
        for (size_t n = 0; n < first.size(); ++n) {
            TrainingStart here = first[n] == StartSeen::aligned    ? TrainingStart::trained
                                 : first[n] == StartSeen::training ? TrainingStart::training
                                                                   : TrainingStart::none;
            if (side == 0)
                out[n] = here;
            else if (out[n] != here)
                out[n] = TrainingStart::training;
        }
    }
    return out;
}

std::vector<BlockOutcome> link_outcomes(const Case& c) {
    std::vector<BlockTiming> timing = block_timing(c);
    const unsigned nominal_cycles = c.block_symbols / 2;
    std::vector<BlockOutcome> outcomes(c.blocks);
    std::vector<std::vector<Seen>> seen(c.blocks);

    // Training: a block before the side is trained carries its start word
    // and a void mark with cause 15, or nothing while the side still searches
    std::vector<TrainingStart> trained = training_starts(c);
    for (unsigned b = 0; b < c.blocks; ++b) {
        if (trained[b] == TrainingStart::training) seen[b].push_back({timing[b].start_cycle, 15});
        if (trained[b] == TrainingStart::none && timing[b].has_start) {
            outcomes[b].seen = false;
            timing[b].has_start = false;
        }
    }

    for (unsigned b = 0; b < c.blocks; ++b) {
        const BlockTiming& t = timing[b];
        bool untrained = trained[b] != TrainingStart::trained;
        outcomes[b].block = b;
        if (!t.has_start) outcomes[b].seen = false;
        uint64_t first_gap_cycle = t.first_cycle + t.cycles;

        // header result and length are acted on at the block's end, or at the
        // nominal end when the block runs long
        bool crc_error = std::find(c.crc_errors.begin(), c.crc_errors.end(), b) != c.crc_errors.end();
        uint64_t end_seen = t.first_cycle + std::min(t.cycles, nominal_cycles);
        if (crc_error || t.cycles < header_cycles) seen[b].push_back({end_seen, 1});
        if (t.cycles < nominal_cycles) seen[b].push_back({first_gap_cycle, 4});
        if (t.cycles > nominal_cycles) seen[b].push_back({t.first_cycle + nominal_cycles, 5});
        outcomes[b].header_good = !untrained && !crc_error && t.cycles >= header_cycles;
    }

    // A link reset stops its framer but not its training. The framer closes
    // the block it has open with a void mark (cause 9 or 10) once the reset
    // ends, and it misses a start of block whose word reaches it during the
    // reset: the other side's start then waits alone and the merger voids
    // that block with cause 12. A gap alone costs nothing. Where the reset
    // begins or ends close to a start-of-block cycle or a block's end, the
    // pipeline and release latency decide, and the case is refused.
    std::vector<std::array<bool, 2>> missed(c.blocks, {false, false});
    for (const auto& reset : c.resets) {
        if (reset.domain != Domain::link_l && reset.domain != Domain::link_r) continue;
        unsigned side = reset.domain == Domain::link_l ? 0u : 1u;
        unsigned code = side == 0 ? 9u : 10u;
        uint64_t at = timing[reset.block].first_cycle + reset.cycle;
        uint64_t end = at + reset.cycles;
        std::string what = "reset of " + std::string(side == 0 ? "link_l" : "link_r") + " in block " +
                           std::to_string(reset.block);
        for (unsigned b = 0; b < c.blocks; ++b) {
            const BlockTiming& t = timing[b];
            if (!t.has_start) continue;
            uint64_t start = t.start_cycle;
            uint64_t first_gap_cycle = t.first_cycle + t.cycles;
            bool covers_start = at <= start && end >= start + link_start_margin;
            if (!covers_start && end > start && at < start + link_start_margin)
                open_outcome(c, what + " meets the start of block " + std::to_string(b) + " within " +
                                    std::to_string(link_start_margin) + " cycles");
            if (covers_start) {
                seen[b].push_back({start + partner_wait_link_cycles, 12});
                missed[b][side] = true;
            } else if (at >= start && at < first_gap_cycle + link_end_margin) {
                if (at + link_end_margin > first_gap_cycle)
                    open_outcome(c, what + " begins within " + std::to_string(link_end_margin) +
                                        " cycles of block " + std::to_string(b) + "'s end");
                seen[b].push_back({at, code});
            }
        }
    }

    // A missing start-of-block word counts only on a trained side that saw the start
    for (const auto& missing : c.missing_starts) {
        unsigned b = missing.block;
        bool right = missing.pair >= 8 && missing.pair < 16;
        if (trained[b] != TrainingStart::trained || missed[b][0] || missed[b][1]) continue;
        seen[b].push_back({timing[b].start_cycle, right ? 3u : 2u});
    }

    // A stopped right-side clock voids the block the merger still waits on
    // through the heartbeat timeout: a stop inside the block, or one that
    // begins by gap cycle 8 while the block's last words are still in the
    // receiver. From gap cycle 12 on the block is intact. A stop over a start
    // of block makes that side miss it (cause 12). Stops between those points,
    // and stops short enough to be near the timeout, are refused.
    for (const auto& lost : c.lost_clocks) {
        if (lost.side != Side::right) continue;
        uint64_t from = timing[lost.block].first_cycle + lost.cycle;
        uint64_t to = from + lost.cycles;
        for (unsigned b = 0; b < c.blocks; ++b) {
            const BlockTiming& t = timing[b];
            if (!t.has_start) continue;
            uint64_t start = t.start_cycle;
            uint64_t first_gap_cycle = t.first_cycle + t.cycles;
            if (from <= start && to >= start + link_start_margin) {
                seen[b].push_back({start + partner_wait_link_cycles, 12});
                continue;
            }
            if (to > start && from < start + link_start_margin)
                open_outcome(c, "lost_clock meets the start of block " + std::to_string(b) + " within " +
                                    std::to_string(link_start_margin) + " cycles");
            if (from < start || from >= first_gap_cycle + lost_clock_gap_intact) continue;
            if (from > first_gap_cycle + lost_clock_gap_void)
                open_outcome(c, "lost_clock begins at gap cycle " + std::to_string(from - first_gap_cycle) + " after block " +
                                    std::to_string(b) + ", where skew and clock phase decide");
            if (lost.cycles < lost_clock_min_cycles)
                open_outcome(c, "lost_clock of " + std::to_string(lost.cycles) + " cycles in block " + std::to_string(b) +
                                    " is shorter than 128 cycles, near the heartbeat timeout");
            seen[b].push_back({from + heartbeat_link_cycles, 7});
        }
    }

    // A stopped forwarded clock takes the link PLL's lock, and with it both
    // link clocks. The merger voids the block it has in flight with cause 8
    // long before the heartbeat timeout, and neither side reports a start
    // until both framers are out of reset after the relock, so a start from
    // the stop until then leaves no record. Around the two framers' release,
    // near a start or the block's end words, and wherever the merger's backlog
    // or an unfinished training decides, the outcome is open.
    uint64_t trained_from = UINT64_MAX;
    for (unsigned b = 0; b < c.blocks; ++b)
        if (trained[b] == TrainingStart::trained && timing[b].has_start) {
            trained_from = timing[b].start_cycle;
            break;
        }
    for (const auto& lost : c.lost_clocks) {
        if (lost.side != Side::left) continue;
        uint64_t from = timing[lost.block].first_cycle + lost.cycle;
        uint64_t to = from + lost.cycles;
        uint64_t settled = to + relock_settled_cycles;
        std::string what = "lost_clock l in block " + std::to_string(lost.block);
        if (c.stall > 0.0) open_outcome(c, what + " with stall, where the merger's backlog decides which block it meets");
        if (trained_from == UINT64_MAX || from < trained_from + link_start_margin)
            open_outcome(c, what + " before training is complete, which starts training again");
        for (const auto& other : c.lost_clocks) {
            uint64_t at = timing[other.block].first_cycle + other.cycle;
            if (&other != &lost && at + other.cycles > from && at < settled)
                open_outcome(c, what + " overlaps another lost_clock or its relock");
        }
        for (const auto& reset : c.resets) {
            uint64_t at = timing[reset.block].first_cycle + reset.cycle;
            if (reset.domain != Domain::mem && at + reset.cycles > from && at < settled)
                open_outcome(c, what + " overlaps a reset or the relock");
        }

        bool first_after = true;
        for (unsigned b = 0; b < c.blocks; ++b) {
            BlockTiming& t = timing[b];
            if (!t.has_start) continue;
            uint64_t start = t.start_cycle;
            uint64_t first_gap_cycle = t.first_cycle + t.cycles;
            std::string block = " block " + std::to_string(b);
            if (start + lock_loss_start_hidden < from && from < start + lock_loss_start_taken)
                open_outcome(c, what + " begins " + std::to_string(from - start) + " cycles after the start of" + block);
            if (start + lock_loss_start_hidden >= from && start < to + relock_hidden_cycles) {
                outcomes[b].seen = false;
                t.has_start = false;
                continue;
            }
            if (start >= to + relock_hidden_cycles && start < settled)
                open_outcome(c, what + ": the start of" + block + " comes " + std::to_string(start - to) +
                                    " cycles after the clock returns, while the framers leave reset");
            if (start >= settled && first_after) {
                first_after = false;
                // The relock restarts both edge clocks, and unless the front end
                // and the oscillator run at their nominal rates the word boundary
                // they restart on is a matter of phase
                if (c.ppm_link != 0.0 || c.ppm_osc != 0.0)
                    open_outcome(c, what + " with a ppm error: whether the relock moves a pair's word boundary, "
                                           "which voids" + block + " with cause 2 or 3, depends on clock phase");
            }
            if (from < start || from >= first_gap_cycle + lock_loss_gap_intact) continue;
            if (from > first_gap_cycle + lock_loss_gap_void)
                open_outcome(c, what + " begins at gap cycle " + std::to_string(from - first_gap_cycle) + " after" + block +
                                    ", where the pipeline latency decides");
            seen[b].push_back({from + lock_loss_link_cycles, 8});
        }
    }

    for (unsigned b = 0; b < c.blocks; ++b) {
        BlockOutcome& out = outcomes[b];
        if (!out.seen) {
            out.valid = false;
            out.void_records = 0;
            continue;
        }
        if (seen[b].empty()) continue;
        auto first = std::min_element(seen[b].begin(), seen[b].end(), [](const Seen& x, const Seen& y) {
            return x.cycle != y.cycle ? x.cycle < y.cycle : x.code < y.code;
        });
        out.valid = false;
        out.cause = static_cast<VoidCause>(first->code);
        bool late = out.cause == VoidCause::too_short || out.cause == VoidCause::too_long;
        out.record_index = late && out.header_good ? b : no_block_index;
    }

    // A core reset drops every block that has started at the merger but not
    // yet committed. The chain writes one void record for all of them right
    // after the reset, and the merger closes the block it still had in flight
    // with a void end of its own, which gives a second record. No commit, block
    // start or block end at the merger may fall near or inside the reset.
    for (const auto& reset : c.resets) {
        if (reset.domain != Domain::core) continue;
        uint64_t at = timing[reset.block].first_cycle + reset.cycle;
        uint64_t end = at + reset.cycles;
        bool first = true;
        for (unsigned b = 0; b < c.blocks; ++b) {
            const BlockTiming& t = timing[b];
            if (!t.has_start) continue;
            uint64_t first_gap_cycle = t.first_cycle + t.cycles;
            uint64_t commit = first_gap_cycle + commit_link_cycles;
            if (end + 256 > commit && at < commit + 256)
                open_outcome(c, "core reset within 256 cycles of block " + std::to_string(b) + "'s commit");
            if (end + 48 >= t.start_cycle && at <= t.start_cycle + 16)
                open_outcome(c, "core reset within the 48 cycles before or 16 after block " + std::to_string(b) + "'s start");
            if (end + 16 > first_gap_cycle && at < first_gap_cycle + core_end_margin)
                open_outcome(c, "core reset within 16 cycles before or " + std::to_string(core_end_margin) +
                                    " after block " + std::to_string(b) + "'s end at the merger");
            if (t.start_cycle + 16 < at && at < commit) {
                bool at_merger = at < first_gap_cycle;
                outcomes[b].valid = false;
                outcomes[b].cause = VoidCause::core_reset;
                outcomes[b].record_index = no_block_index;
                outcomes[b].void_records = (first ? 1u : 0u) + (at_merger ? 1u : 0u);
                first = false;
            }
        }
    }
    return outcomes;
}

}  // namespace samodel
