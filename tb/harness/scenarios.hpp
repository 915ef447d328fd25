// Host scenarios of the top-level cases: bridge protocol, flash update, readout through the bridge
#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "board.hpp"
#include "host.hpp"
#include "statistics_probe.hpp"

namespace tb {

// What a scenario may use of the harness
struct ScenarioContext {
    HostClient* host = nullptr;
    Board* board = nullptr;
    StatisticsProbe* statistics = nullptr;
    std::function<uint64_t()> now;
    std::function<void(const std::string&)> fail;
    std::function<void(uint64_t)> reset_pin;            // hold the reset pin low this long from now
    std::function<void()> cut_power_in_next_flash_operation;
    std::function<bool()> power_cut;                     // the flash has lost its power
    std::function<bool()> results_done;                  // every expected record has arrived
    std::function<std::vector<uint64_t>()> expected_counters;  // the 20 counters from the expected records
    std::function<void(unsigned, uint32_t)> count_execution;   // harness-side record of a register effect
};

// Register addresses of the interface document
namespace reg {
constexpr uint32_t scratch = 0x000C;
constexpr uint32_t reset_ctrl = 0x0010;
constexpr uint32_t reboot = 0x0018;
constexpr uint32_t flash_status = 0x0408;
constexpr uint32_t flash_id = 0x040C;
constexpr uint32_t phase_ctrl = 0x1000;
constexpr uint32_t counter_ctrl = 0x1100;
constexpr uint32_t hist_ctrl = 0x1200;
constexpr uint32_t hist_status = 0x1204;
constexpr uint32_t hist_held_blocks = 0x1208;
constexpr uint32_t ev_status = 0x1304;
constexpr uint32_t histogram_window = 0x10000;
constexpr uint32_t error_vector_window = 0x18000;
}  // namespace reg

// Queues the named scenario's operations and checks. Returns false with a
// message for an unknown name or wrong arguments.
bool build_scenario(const std::vector<std::string>& words, ScenarioContext& context, std::string* error);

}  // namespace tb
