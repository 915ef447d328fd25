// Recovery chain of one polarization for one block: the bit-exact fixed-point
// receiver and its double-precision reference
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "samodel/types.hpp"

namespace samodel {

// Fixed-point building blocks, exposed for unit tests and RTL debugging
namespace fixed {

constexpr unsigned estimator_symbols = 1440;
constexpr std::array<int, 3> estimator_lags{1, 8, 64};
constexpr std::array<int, 16> cordic_table{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

// Arithmetic shift right (rounds towards minus infinity)
inline int64_t asr(int64_t value, unsigned shift) { return value >> shift; }

struct FourthPower {
    int32_t c;
    int32_t d;
};
FourthPower fourth_power(int i, int q);

// 16-QAM middle ring, left out of the estimate (z = 0) because its fourth
// power carries the modulation; the inner and corner rings have none
constexpr int middle_ring_low = 6144;
constexpr int middle_ring_high = 14336;
inline bool middle_ring(int i, int q) {
    int power = i * i + q * q;
    return power >= middle_ring_low && power <= middle_ring_high;
}

// 16-step vectoring CORDIC; angle in units of 2^-16 turn, signed 16-bit
int32_t cordic_angle(int64_t re, int64_t im);

struct Estimate {
    std::array<int64_t, 3> re{};  // P_1, P_8, P_64
    std::array<int64_t, 3> im{};
    std::array<int32_t, 3> angle{};  // A1, A8, A64
    int32_t frequency_word = 0;      // F
};
Estimate estimate_frequency(const std::vector<IQ>& symbols, bool qam16);
int32_t combine_angles(int32_t a1, int32_t a8, int32_t a64);

// Derotator table entry j (0..1023): round(511 cos), round(511 sin)
struct CosSin {
    int16_t c;
    int16_t s;
};
const std::array<CosSin, 1024>& derotator_table();
unsigned derotator_index(int32_t frequency_word, uint32_t k);

// Test-phase coefficients c_b, s_b for b = 0..15
const std::array<CosSin, 16>& test_phase_table();

// Slicer level and clipped L1 distance of one rotated symbol
int slice_level(bool qam16, int x);
int distance(bool qam16, int ri, int rq);

}  // namespace fixed

// Per-symbol values of one block for comparison with RTL probes. Fields that do
// not exist yet at a symbol (r and h before kq) hold -1.
struct SymbolTrace {
    uint32_t phase = 0;   // p[k]
    uint16_t table_index = 0;  // j
    int16_t yi = 0, yq = 0;    // derotated symbol
    std::array<uint16_t, 16> window{};  // window sums of every test phase (inactive ones too)
    uint8_t bh = 0;
    uint8_t q = 0;
    int16_t zi = 0, zq = 0;  // r_bh, the decision input
    uint8_t m = 0;           // quadrant of the decided point
    uint8_t qa = 0;          // absolute quadrant
    int8_t t2 = -1, t3 = -1; // in-quadrant decisions (16-QAM)
    int8_t r = -1;           // rotation r[k] (k > kq, and kq itself)
    int8_t h = -1;           // rotation h(k) used by the counting stage
    int8_t predicted_t0 = -1, predicted_t1 = -1;
    uint8_t error_flags = 0; // bit t set when tributary t counted an error here
};

struct BlockTrace {
    fixed::Estimate estimate;
    std::vector<SymbolTrace> symbols;
};

// Bit-exact chain. run() processes one block of one polarization from scratch
// and returns what the counting stage commits for it.
class FixedReceiver {
public:
    explicit FixedReceiver(Mode mode);
    PolarizationResult run(const std::vector<IQ>& symbols, BlockTrace* trace = nullptr) const;
    const Mode& mode() const { return mode_; }

private:
    Mode mode_;
};

// Double-precision reference: fourth-power lag sums and atan2 angles, exact
// derotation, continuous test phases b/64 turn and untruncated distances. The
// window, decision, decoder, slip and counting rules are the fixed receiver's.
// Search::per_symbol_squared is the search the design used before one phase
// per core cycle: the clipped squared distance, one phase and one unwrap step
// per symbol, and a window of 64, 32, 16 or 8 symbols centred on the symbol
// for the window codes of 63, 33, 15 and 9.
class FloatReceiver {
public:
    enum class Search { per_cycle, per_symbol_squared };
    explicit FloatReceiver(Mode mode, Search search = Search::per_cycle);
    PolarizationResult run(const std::vector<IQ>& symbols) const;

    // Frequency estimate in turns per symbol, with the fixed receiver's ring
    // selection in 16-QAM
    static double estimate_frequency(const std::vector<IQ>& symbols, bool qam16);

private:
    Mode mode_;
    Search search_;
};

// Decoder, PRBS checkers, slip detector and counting stage, shared by both
// receivers. Input per symbol: the absolute quadrant Qa[k] and, for 16-QAM,
// the in-quadrant bits. Trace fields r, h, predicted bits and error flags are
// filled when trace is given (sized to the block).
struct Decision {
    uint8_t qa;
    int8_t t2;
    int8_t t3;
};
PolarizationResult decode_block(const Mode& mode, const std::vector<Decision>& decisions,
                                std::vector<SymbolTrace>* trace = nullptr);

}  // namespace samodel
