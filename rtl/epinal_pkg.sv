package epinal_pkg;

    // paths and sectors
    localparam int PATHS = 6;
    localparam int SECTORS = 3;
    localparam int ADDRESS_WIDTH = 9;
    localparam int SAMPLE_WIDTH = 48;

    // slots and windows
    localparam int SLOT_MIN_SAMPLES = 310;
    localparam int SLOT_MAX_SAMPLES = 316;
    localparam int CLOSE_SAMPLES = 32;
    localparam int WINDOW_WORDS = 316;
    localparam int TRUNCATION_WORDS = 480;

    // detection
    localparam int DELAYS = 220;
    localparam int HYPOTHESES = 440;
    localparam int SEQUENCE_LENGTH = 41;
    localparam int SEQUENCE_OFFSET = 8;
    localparam int LIST_ENTRIES = 4;
    localparam int MAX_CANDIDATES = 12;

    // read path latency from an accepted request to the broadcast
    localparam int READ_LATENCY = 4;

    // overrun words that may wait
    localparam int MAX_OVERRUNS = 255;

endpackage
