// Constellation histograms, error-vector statistics and the capture ring
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "samodel/case_file.hpp"
#include "samodel/receiver.hpp"
#include "samodel/types.hpp"

namespace samodel {
namespace stats {

// Histogram
constexpr unsigned bins = 4096;
constexpr uint32_t count_limit = (1u << 18) - 1;
using Histogram = std::array<uint32_t, bins>;

unsigned histogram_bin(int x);      // clamp(floor((x + 128) / 4), 0, 63)
unsigned bin_word(int zi, int zq);  // 64 bin(zI) + bin(zQ)

// Error vectors: one entry per constellation point p = 4 iI + iQ
struct PointSums {
    uint64_t count = 0;
    int64_t sum_i = 0;
    int64_t sum_q = 0;
    uint64_t square_i = 0;
    uint64_t square_q = 0;
    bool operator==(const PointSums& other) const;
};
using PointTable = std::array<PointSums, 16>;

constexpr unsigned count_bits = 48;
constexpr unsigned sum_bits = 56;  // signed
constexpr unsigned square_bits = 64;

// Level index 0..3 (16-QAM) or 0..1 (QPSK) and error of one component
unsigned level_index(bool qam16, int x);
int component_error(bool qam16, int x);
unsigned error_point(bool qam16, int zi, int zq);

// What one block of one polarization adds, before its verdict
struct DecidedSymbol {
    int16_t zi = 0;
    int16_t zq = 0;
};

struct BlockStatistics {
    Histogram histogram{};
    PointTable points{};
};

BlockStatistics block_statistics(bool qam16, const std::vector<DecidedSymbol>& symbols);

// Decisions z = r_bh[k] of one block, from the bit-exact receiver's trace
std::vector<DecidedSymbol> decided_symbols(const Mode& mode, const std::vector<IQ>& symbols);

// What every block of a case that the analyzer commits adds, in block order.
// The block index is the header's, the one a histogram copy names last.
struct CommittedStatistics {
    unsigned block = 0;
    uint32_t index = 0;
    BlockStatistics x, y;
};

std::vector<CommittedStatistics> case_statistics(const Case& c);

// Cumulative histogram of one analyzer: two copies of both polarizations.
// merge() adds a valid block into the active copy with saturation; swap()
// clears the held copy and exchanges the roles.
class HistogramCopies {
public:
    void merge(const Histogram& x, const Histogram& y, uint32_t index);
    void swap();
    unsigned active() const { return active_; }
    unsigned held() const { return active_ ^ 1u; }
    const Histogram& copy(unsigned which, unsigned polarization) const { return counts_[which][polarization]; }
    bool saturated(unsigned which, unsigned polarization) const { return saturated_[which][polarization]; }
    uint32_t blocks(unsigned which) const { return blocks_[which]; }
    uint32_t last_index(unsigned which) const { return last_[which]; }

private:
    std::array<std::array<Histogram, 2>, 2> counts_{};
    std::array<std::array<bool, 2>, 2> saturated_{};
    std::array<uint32_t, 2> blocks_{};
    std::array<uint32_t, 2> last_{0xffffffffu, 0xffffffffu};
    unsigned active_ = 0;
};

// Cumulative error-vector sums of both polarizations and the snapshot words
// that the host reads (324 words)
class ErrorVectorSums {
public:
    void commit(const PointTable& x, const PointTable& y, uint32_t index);
    void clear();
    const PointTable& sums(unsigned polarization) const { return sums_[polarization]; }
    bool overflow(unsigned polarization) const { return overflow_[polarization]; }
    uint32_t blocks() const { return blocks_; }
    std::vector<uint32_t> snapshot() const;

    // Testbench helper: start from given sums, as if committed earlier
    void preload(unsigned polarization, const PointTable& sums) { sums_[polarization] = sums; }

private:
    std::array<PointTable, 2> sums_{};
    std::array<bool, 2> overflow_{};
    uint32_t blocks_ = 0;
    uint32_t last_ = 0xffffffffu;
};

constexpr unsigned snapshot_words = 324;

// Capture ring
constexpr unsigned ring_symbols = 16384;
constexpr unsigned descriptor_words = 16;

enum TriggerSource : uint8_t { slip_x = 1, slip_y = 2, trigger_pin = 4, host = 8 };
enum class RingState : uint8_t { idle = 0, armed = 1, counting = 2, frozen = 3 };

// One core cycle at the ring's input: the valid lanes are 0 to symbols - 1
struct CaptureCycle {
    unsigned symbols = 0;
    std::array<uint32_t, 3> word{};  // XI, XQ, YI, YQ from bit 31 down
    bool first = false;              // lane 0 is symbol 0 of a block
    bool last = false;               // the last valid lane ends a block
    uint8_t triggers = 0;            // TriggerSource bits firing this cycle, before the enables
    uint8_t slip_step_x = 0, slip_step_y = 0;
    uint16_t slip_k0_x = 0, slip_k0_y = 0;
};

struct Capture {
    std::vector<uint32_t> words;   // oldest first, ring_symbols entries, zero past the valid ones
    std::vector<uint8_t> flags;    // flag bits 32 to 35 of each word
    std::array<uint32_t, descriptor_words> descriptor{};
};

class CaptureRing {
public:
    void configure(uint8_t enables, unsigned post, bool rearm) { enables_ = enables; post_ = post; rearm_ = rearm; }
    void arm();
    void disarm();
    void cycle(const CaptureCycle& in);
    void drained();  // the drain engine has read the frozen ring
    void reset();    // core reset: a frozen ring stays frozen, any other state returns to idle
    RingState state() const { return state_; }
    const Capture& frozen() const { return capture_; }
    uint32_t missed() const { return missed_; }
    uint32_t done() const { return done_; }
    bool arm_waiting() const { return arm_waiting_; }

private:
    void write(uint32_t word, uint8_t flags);
    void freeze();

    std::vector<uint32_t> words_ = std::vector<uint32_t>(ring_symbols, 0);
    std::vector<uint8_t> flags_ = std::vector<uint8_t>(ring_symbols, 0);
    uint8_t enables_ = 0xf;
    unsigned post_ = 8192;
    bool rearm_ = false;
    RingState state_ = RingState::idle;
    bool arm_waiting_ = false;
    unsigned position_ = 0;
    unsigned filled_ = 0;
    bool trigger_waiting_ = false;
    unsigned trigger_position_ = 0;
    unsigned remaining_ = 0;
    uint8_t sources_ = 0;
    uint32_t slip_word_ = 0;
    uint16_t k_ = 0;
    uint16_t newest_k_ = 0;
    uint32_t captures_ = 0;
    uint32_t missed_ = 0;
    uint32_t done_ = 0;
    Capture capture_;
};

}  // namespace stats
}  // namespace samodel
