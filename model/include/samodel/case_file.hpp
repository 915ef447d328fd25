// Test case files: one "key value ..." setting per line, '#' comments
#pragma once

#include <array>
#include <cstdint>
#include <istream>
#include <map>
#include <optional>
#include <stdexcept>
#include <string>
#include <vector>

#include "samodel/types.hpp"

namespace samodel {

class CaseError : public std::runtime_error {
public:
    using std::runtime_error::runtime_error;
};

// Link pairs in LinkEncoder order: X0..X7, Y0..Y7, then the frame pair
constexpr unsigned pair_count = 17;
constexpr unsigned frame_pair = 16;
std::string pair_name(unsigned pair);
std::optional<unsigned> parse_pair(const std::string& name);

enum class Side : uint8_t { left = 0, right = 1 };  // link_l (X, frame, clock), link_r (Y)
enum class Domain : uint8_t { link_l, link_r, core, mem };

struct InjectedSlip {
    unsigned block;
    unsigned symbol;
    int quarters;  // 1..3 counter-clockwise
    std::optional<unsigned> polarization;  // 0 X or 1 Y alone, both when empty
};

struct LostClock {
    Side side;
    unsigned block;
    unsigned cycle;   // link cycle counted from the block's first cycle; may fall in the following gap
    unsigned cycles;  // no clock edges for this many link cycles
};

struct MissingStart {
    unsigned pair;
    unsigned block;
};

// Length of a reset request when the case gives none: the testbench holds a
// request for 128 ns, 16 link cycles
constexpr unsigned reset_default_cycles = 16;

struct DomainReset {
    Domain domain;
    unsigned block;
    unsigned cycle;                           // first link cycle in reset, counted as for LostClock
    unsigned cycles = reset_default_cycles;   // link cycles the request is held
};

struct Case {
    std::string name;
    uint64_t seed = 1;
    unsigned blocks = 4;
    unsigned block_symbols = 65536;
    unsigned gap = 64;
    unsigned training = 4096;
    Mode mode;
    std::optional<double> esn0_db;  // none: no additive noise
    double linewidth = 1e-5;
    double freq_offset = 0.0;
    std::map<unsigned, double> freq_offset_from_block;
    int rotation = 0;
    std::vector<InjectedSlip> slips;
    std::vector<LostClock> lost_clocks;
    std::vector<unsigned> crc_errors;
    std::vector<MissingStart> missing_starts;
    std::map<unsigned, unsigned> block_lengths;
    std::vector<DomainReset> resets;
    std::array<unsigned, pair_count> skew_ps{};
    double ppm_link = 0.0;
    double ppm_osc = 0.0;
    double stall = 0.0;

    // Symbols block b carries on the link (block_symbols unless block_length says otherwise)
    unsigned symbols_in_block(unsigned block) const;
    // Frequency offset in force during block b, turns per symbol
    double frequency_in_block(unsigned block) const;
};

// Parsers throw CaseError with "name:line: message" for unknown keys,
// malformed or out-of-range values and repeated single-valued keys.
Case parse_case(std::istream& in, const std::string& name);
Case load_case(const std::string& path);

// Case text that parse_case reads back to the same settings (for generated cases)
std::string format_case(const Case& c);

}  // namespace samodel
