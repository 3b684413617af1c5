"""Reference model of the progressive JPEG decoder block."""
