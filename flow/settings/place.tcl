# Global placement

set place_density 0.65
