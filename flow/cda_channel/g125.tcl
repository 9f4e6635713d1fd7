# 125 MHz grade: settings that differ from release 1.1
