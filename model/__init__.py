"""Reference models of the reference-frame compressor."""
