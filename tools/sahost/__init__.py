"""Host side of the analyzer's register bridge."""
