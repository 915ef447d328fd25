#include "samodel/statistics.hpp"

#include "samodel/stream.hpp"

#include <algorithm>

namespace samodel::stats {

unsigned histogram_bin(int x) {
    int bin = (x + 128) >> 2;
    return static_cast<unsigned>(std::clamp(bin, 0, 63));
}

unsigned bin_word(int zi, int zq) { return 64 * histogram_bin(zi) + histogram_bin(zq); }

bool PointSums::operator==(const PointSums& other) const {
    return count == other.count && sum_i == other.sum_i && sum_q == other.sum_q && square_i == other.square_i &&
           square_q == other.square_q;
}

unsigned level_index(bool qam16, int x) {
    if (!qam16) return x >= 0 ? 1u : 0u;
    if (x >= 64) return 3;
    if (x >= 0) return 2;
    if (x >= -64) return 1;
    return 0;
}

int component_error(bool qam16, int x) { return x - fixed::slice_level(qam16, x); }

unsigned error_point(bool qam16, int zi, int zq) { return 4 * level_index(qam16, zi) + level_index(qam16, zq); }

BlockStatistics block_statistics(bool qam16, const std::vector<DecidedSymbol>& symbols) {
    BlockStatistics block;
    for (const DecidedSymbol& z : symbols) {
        ++block.histogram[bin_word(z.zi, z.zq)];
        int ei = component_error(qam16, z.zi);
        int eq = component_error(qam16, z.zq);
        PointSums& point = block.points[error_point(qam16, z.zi, z.zq)];
        ++point.count;
        point.sum_i += ei;
        point.sum_q += eq;
        point.square_i += static_cast<uint64_t>(ei * ei);
        point.square_q += static_cast<uint64_t>(eq * eq);
    }
    return block;
}

std::vector<DecidedSymbol> decided_symbols(const Mode& mode, const std::vector<IQ>& symbols) {
    BlockTrace trace;
    FixedReceiver(mode).run(symbols, &trace);
    std::vector<DecidedSymbol> decided(trace.symbols.size());
    for (size_t k = 0; k < decided.size(); ++k) decided[k] = {trace.symbols[k].zi, trace.symbols[k].zq};
    return decided;
}

std::vector<CommittedStatistics> case_statistics(const Case& c) {
    std::vector<CommittedStatistics> committed;
    std::vector<BlockStimulus> kept;
    ExpectedStream stream = expected_stream(c, [&](const BlockStimulus& block) { kept.push_back(block); });
    for (size_t b = 0; b < stream.blocks.size() && b < kept.size(); ++b) {
        const BlockResult& result = stream.blocks[b];
        if (!result.chain_ran || result.x.slip_overflow || result.y.slip_overflow) continue;
        CommittedStatistics s;
        s.block = kept[b].block;
        s.index = kept[b].block;
        s.x = block_statistics(c.mode.qam16, decided_symbols(c.mode, kept[b].x));
        s.y = block_statistics(c.mode.qam16, decided_symbols(c.mode, kept[b].y));
        committed.push_back(s);
    }
    return committed;
}

// Histogram copies

void HistogramCopies::merge(const Histogram& x, const Histogram& y, uint32_t index) {
    const Histogram* block[2] = {&x, &y};
    for (unsigned p = 0; p < 2; ++p) {
        Histogram& counts = counts_[active_][p];
        for (unsigned w = 0; w < bins; ++w) {
            uint32_t sum = counts[w] + (*block[p])[w];
            if (sum > count_limit) {
                sum = count_limit;
                saturated_[active_][p] = true;
            }
            counts[w] = sum;
        }
    }
    ++blocks_[active_];
    last_[active_] = index;
}

void HistogramCopies::swap() {
    unsigned cleared = held();
    for (unsigned p = 0; p < 2; ++p) {
        counts_[cleared][p].fill(0);
        saturated_[cleared][p] = false;
    }
    blocks_[cleared] = 0;
    last_[cleared] = 0xffffffffu;
    active_ = cleared;
}

// Error-vector sums

namespace {

uint64_t add_unsigned(uint64_t sum, uint64_t add, unsigned width, bool& overflow) {
    uint64_t limit = width >= 64 ? ~uint64_t{0} : (uint64_t{1} << width) - 1;
    if (add > limit - sum) {
        overflow = true;
        return limit;
    }
    return sum + add;
}

int64_t add_signed(int64_t sum, int64_t add, unsigned width, bool& overflow) {
    int64_t high = (int64_t{1} << (width - 1)) - 1;
    int64_t low = -high - 1;
    int64_t result = sum + add;  // |sum| < 2^55 and |add| < 2^25, no wrap in 64 bits
    if (result > high) {
        overflow = true;
        return high;
    }
    if (result < low) {
        overflow = true;
        return low;
    }
    return result;
}

}  // namespace

void ErrorVectorSums::commit(const PointTable& x, const PointTable& y, uint32_t index) {
    const PointTable* block[2] = {&x, &y};
    for (unsigned p = 0; p < 2; ++p) {
        for (unsigned point = 0; point < 16; ++point) {
            PointSums& sum = sums_[p][point];
            const PointSums& add = (*block[p])[point];
            bool& overflow = overflow_[p];
            sum.count = add_unsigned(sum.count, add.count, count_bits, overflow);
            sum.sum_i = add_signed(sum.sum_i, add.sum_i, sum_bits, overflow);
            sum.sum_q = add_signed(sum.sum_q, add.sum_q, sum_bits, overflow);
            sum.square_i = add_unsigned(sum.square_i, add.square_i, square_bits, overflow);
            sum.square_q = add_unsigned(sum.square_q, add.square_q, square_bits, overflow);
        }
    }
    ++blocks_;
    last_ = index;
}

void ErrorVectorSums::clear() {
    sums_ = {};
    overflow_ = {};
    blocks_ = 0;
    last_ = 0xffffffffu;
}

std::vector<uint32_t> ErrorVectorSums::snapshot() const {
    std::vector<uint32_t> words(snapshot_words, 0);
    words[0] = 0xb4000000u | (overflow_[0] ? 1u : 0u) | (overflow_[1] ? 2u : 0u);
    words[1] = blocks_;
    words[2] = last_;
    for (unsigned p = 0; p < 2; ++p) {
        for (unsigned point = 0; point < 16; ++point) {
            const PointSums& sum = sums_[p][point];
            uint64_t values[5] = {sum.count, static_cast<uint64_t>(sum.sum_i), static_cast<uint64_t>(sum.sum_q),
                                  sum.square_i, sum.square_q};
            unsigned base = 4 + 160 * p + 10 * point;
            for (unsigned v = 0; v < 5; ++v) {
                words[base + 2 * v] = static_cast<uint32_t>(values[v]);
                words[base + 2 * v + 1] = static_cast<uint32_t>(values[v] >> 32);
            }
        }
    }
    return words;
}

// Capture ring

void CaptureRing::arm() {
    if (state_ == RingState::idle) {
        state_ = RingState::armed;
        position_ = 0;
        filled_ = 0;
    } else if (state_ == RingState::frozen) {
        arm_waiting_ = true;
    }
}

void CaptureRing::disarm() {
    if (state_ == RingState::armed) state_ = RingState::idle;
    arm_waiting_ = false;
}

void CaptureRing::write(uint32_t word, uint8_t flags) {
    words_[position_] = word;
    flags_[position_] = flags;
    position_ = (position_ + 1) % ring_symbols;
    filled_ = std::min(filled_ + 1, ring_symbols);
}

void CaptureRing::cycle(const CaptureCycle& in) {
    uint8_t fired = in.triggers & enables_ & 0xf;
    bool accepted = false;
    if (fired) {
        if (state_ == RingState::armed) {
            accepted = true;
            state_ = RingState::counting;
            sources_ = fired;
            remaining_ = post_;
            trigger_waiting_ = true;
            if (fired & slip_x)
                slip_word_ = (uint32_t{in.slip_step_x} << 28) | in.slip_k0_x;
            else if (fired & slip_y)
                slip_word_ = 0x80000000u | (uint32_t{in.slip_step_y} << 28) | in.slip_k0_y;
            else
                slip_word_ = 0;
        } else {
            ++missed_;
        }
    }

    for (unsigned lane = 0; lane < in.symbols; ++lane) {
        k_ = (in.first && lane == 0) ? 0 : static_cast<uint16_t>(k_ + 1);
        if (state_ != RingState::armed && state_ != RingState::counting) continue;

        uint8_t flags = 0;
        if (in.first && lane == 0) flags |= 1;
        if (in.last && lane == in.symbols - 1) flags |= 2;
        // the trigger symbol is the cycle's newest, or the next one written
        bool trigger_symbol = state_ == RingState::counting && trigger_waiting_ &&
                              (!accepted || lane == in.symbols - 1);
        if (trigger_symbol) flags |= 4;
        newest_k_ = k_;
        if (trigger_symbol) {
            trigger_position_ = position_;
            trigger_waiting_ = false;
            write(in.word[lane], flags);
        } else {
            write(in.word[lane], flags);
            if (state_ == RingState::counting && !trigger_waiting_) --remaining_;
        }
        if (state_ == RingState::counting && !trigger_waiting_ && remaining_ == 0) freeze();
    }
}

void CaptureRing::freeze() {
    state_ = RingState::frozen;
    unsigned count = filled_;
    unsigned start = (position_ + ring_symbols - count) % ring_symbols;
    capture_.words.assign(ring_symbols, 0);
    capture_.flags.assign(ring_symbols, 0);
    for (unsigned n = 0; n < count; ++n) {
        capture_.words[n] = words_[(start + n) % ring_symbols];
        capture_.flags[n] = flags_[(start + n) % ring_symbols];
    }
    capture_.descriptor.fill(0);
    capture_.descriptor[0] = 0xb3000000u | (uint32_t{sources_} << 20) | count;
    capture_.descriptor[1] = captures_++;
    capture_.descriptor[2] = (trigger_position_ + ring_symbols - start) % ring_symbols;
    capture_.descriptor[3] = newest_k_;
    capture_.descriptor[4] = slip_word_;
    capture_.descriptor[5] = post_;
}

void CaptureRing::reset() {
    if (state_ != RingState::frozen) state_ = RingState::idle;
    trigger_waiting_ = false;
}

void CaptureRing::drained() {
    if (state_ != RingState::frozen) return;
    ++done_;
    if (arm_waiting_ || rearm_) {
        state_ = RingState::armed;
        position_ = 0;
        filled_ = 0;
    } else {
        state_ = RingState::idle;
    }
    arm_waiting_ = false;
}

}  // namespace samodel::stats
