// Unit bench of link_eye: pass patterns written tap by tap, a scan of the
// swept pairs, and each pair's result compared with a reference search.
//
// usage: eye_bench [SEED] [ROUNDS]
#include <verilated.h>

#include <array>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <vector>

#include "Vlink_eye.h"

namespace {

constexpr unsigned pairs = 9;
constexpr unsigned taps = 128;
constexpr unsigned min_eye = 16;

struct Tap {
    bool pass;
    unsigned slip;
};
using Pattern = std::array<std::array<Tap, taps>, pairs>;

struct Result {
    unsigned centre, width, slip;
    bool short_eye;
};

// The rule of the specification: the longest run of passing taps, a pass
// with another rotation starting a new run, and the lowest run winning a
// tie. EYE_BENCH_FLIP lets the highest run win instead, which must fail.
Result reference(const std::array<Tap, taps>& eye) {
    static const bool flip = std::getenv("EYE_BENCH_FLIP") != nullptr;
    unsigned best = 0, best_start = 0, best_slip = 0, run = 0, start = 0, slip = 0;
    for (unsigned t = 0; t < taps; ++t) {
        if (!eye[t].pass) {
            run = 0;
            continue;
        }
        if (run == 0 || eye[t].slip != slip) {
            run = 0;
            start = t;
            slip = eye[t].slip;
        }
        ++run;
        if (run > best || (flip && run == best)) {
            best = run;
            best_start = start;
            best_slip = slip;
        }
    }
    return {best_start + best / 2, best, best_slip, best < min_eye};
}

class Bench {
public:
    explicit Bench(uint64_t seed) : rng_(seed) {
        top_.clk = 0;
        top_.write = 0;
        top_.scan_start = 0;
        top_.eval();
    }

    void tick() {
        top_.clk = 1;
        top_.eval();
        top_.clk = 0;
        top_.eval();
    }

    // Writes the pattern, scans the pairs in mask and checks every result;
    // returns the number of wrong results
    unsigned run(const Pattern& p, unsigned mask, const char* name) {
        for (unsigned t = 0; t < taps; ++t) {
            uint32_t pass = 0, slip = 0;
            for (unsigned q = 0; q < pairs; ++q) {
                pass |= uint32_t(p[q][t].pass) << q;
                slip |= uint32_t(p[q][t].slip) << (2 * q);
            }
            top_.write = 1;
            top_.write_tap = t;
            top_.write_pass = pass;
            top_.write_slip = slip;
            tick();
        }
        top_.write = 0;
        // Idle cycles between the sweep and its scan, as in training
        unsigned idle = std::uniform_int_distribution<unsigned>(0, 5)(rng_);
        for (unsigned i = 0; i < idle; ++i) tick();

        top_.scan_pairs = mask;
        top_.scan_start = 1;
        tick();
        top_.scan_start = 0;

        unsigned groups = 0;
        for (unsigned g = 0; g < 3; ++g) groups += (mask >> (3 * g) & 7u) != 0;
        unsigned wrong = 0, results = 0, cycles = 0;
        bool last = false;
        std::array<bool, pairs> seen{};
        while (!last && cycles < 600) {
            tick();
            ++cycles;
            if (!top_.result_valid) continue;
            ++results;
            last = top_.result_last;
            unsigned g = top_.result_group;
            for (unsigned l = 0; l < 3; ++l) {
                unsigned q = 3 * g + l;
                if (q >= pairs || !(mask >> q & 1u)) continue;
                seen[q] = true;
                Result want = reference(p[q]);
                unsigned centre = (top_.result_centre >> (7 * l)) & 0x7f;
                unsigned width = (top_.result_width >> (8 * l)) & 0xff;
                unsigned slip = (top_.result_slip >> (2 * l)) & 3u;
                bool short_eye = (top_.result_short >> l) & 1u;
                // The centre and rotation of an empty eye are not defined
                bool ok = width == want.width && short_eye == want.short_eye &&
                          (want.width == 0 || (centre == want.centre && slip == want.slip));
                if (!ok) {
                    if (errors_ + wrong < 10)
                        std::printf("  %s, pair %u: centre %u width %u slip %u short %d, expected %u %u %u %d\n", name,
                                    q, centre, width, slip, short_eye, want.centre, want.width, want.slip,
                                    want.short_eye);
                    ++wrong;
                }
            }
        }
        for (unsigned q = 0; q < pairs; ++q)
            if ((mask >> q & 1u) && !seen[q]) {
                std::printf("  %s: no result for pair %u\n", name, q);
                ++wrong;
            }
        if (results != groups) {
            std::printf("  %s: %u results for %u groups\n", name, results, groups);
            ++wrong;
        }
        // The last results of a scan of n groups come 128 n + 4 cycles after its start
        if (cycles != taps * groups + 4) {
            std::printf("  %s: scan took %u cycles, expected %u\n", name, cycles, taps * groups + 4);
            ++wrong;
        }
        errors_ += wrong;
        ++patterns_;
        return wrong;
    }

    std::mt19937_64& rng() { return rng_; }
    unsigned errors() const { return errors_; }
    unsigned patterns() const { return patterns_; }

private:
    std::mt19937_64 rng_;
    VerilatedContext context_;
    Vlink_eye top_{&context_};
    unsigned errors_ = 0, patterns_ = 0;
};

// An eye from first to last inclusive with one rotation, failing elsewhere
void eye(std::array<Tap, taps>& e, unsigned first, unsigned last, unsigned slip) {
    for (unsigned t = first; t <= last && t < taps; ++t) e[t] = {true, slip};
}

Pattern blank() {
    Pattern p{};
    for (auto& e : p)
        for (auto& t : e) t = {false, 0};
    return p;
}

}  // namespace

int main(int argc, char** argv) {
    uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
    unsigned rounds = argc > 2 ? static_cast<unsigned>(std::strtoul(argv[2], nullptr, 0)) : 300;
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    std::printf("eye bench, seed %" PRIu64 ", %u random patterns\n", seed, rounds);
    Bench bench(seed);

    // Directed patterns, one per pair in a single scan of all pairs
    Pattern p = blank();
    eye(p[0], 100, 127, 1);          // the longest run ends at the last tap
    eye(p[0], 10, 30, 2);
    eye(p[1], 0, 40, 3);             // the longest run starts at tap 0
    eye(p[1], 60, 90, 0);
    eye(p[2], 0, 127, 2);            // every tap passes: width 128
    eye(p[3], 5, 24, 1);             // a tie: the lower of two runs of 20 wins
    eye(p[3], 70, 89, 2);
    eye(p[4], 20, 59, 0);            // a rotation change inside a passing stretch
    eye(p[4], 60, 99, 3);            // splits it into two runs of 40, the lower wins
    eye(p[5], 40, 54, 1);            // 15 taps only: too short
    eye(p[6], 0, 63, 1);             // two runs of 64 with no failing tap between
    eye(p[6], 64, 127, 2);
    eye(p[7], 0, 0, 0);              // single passing taps at both ends
    eye(p[7], 127, 127, 1);          // and nothing else: width 1, lowest wins
    // pair 8 never passes
    bench.run(p, 0x1ff, "directed");

    // The same patterns with only some pairs swept, as in the second phase
    bench.run(p, 1u << 4, "one pair");
    bench.run(p, 0x1ff & ~(1u << 7), "reference excluded");
    bench.run(p, (1u << 0) | (1u << 8), "first and last groups");

    // Random patterns: eyes of random length and rotation, with noise
    auto& rng = bench.rng();
    std::uniform_int_distribution<unsigned> any_tap(0, taps - 1), any_slip(0, 3), any_mask(1, 0x1ff);
    std::bernoulli_distribution flip_bit(0.02);
    for (unsigned r = 0; r < rounds; ++r) {
        Pattern q = blank();
        for (auto& e : q) {
            unsigned eyes = any_slip(rng) % 3 + 1;
            for (unsigned k = 0; k < eyes; ++k) {
                unsigned a = any_tap(rng), b = any_tap(rng);
                if (a > b) std::swap(a, b);
                eye(e, a, b, any_slip(rng));
            }
            for (auto& t : e)
                if (flip_bit(rng)) t.pass = !t.pass;
        }
        bench.run(q, r % 4 == 0 ? 0x1ff : any_mask(rng), "random");
    }

    std::printf("eye bench: %u patterns, %u wrong results: %s\n", bench.patterns(), bench.errors(),
                bench.errors() ? "FAILED" : "passed");
    return bench.errors() ? 1 : 0;
}
