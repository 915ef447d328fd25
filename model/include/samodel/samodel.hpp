// Bit-exact model of the symbol analyzer: one include for testbench harnesses
#pragma once

#include "samodel/case_file.hpp"
#include "samodel/channel.hpp"
#include "samodel/pattern.hpp"
#include "samodel/receiver.hpp"
#include "samodel/records.hpp"
#include "samodel/types.hpp"
#include "samodel/link.hpp"
#include "samodel/stream.hpp"
#include "samodel/statistics.hpp"
