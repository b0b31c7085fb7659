# Global and detailed routing settings
